// Counts, for each of the sixteen tiles, the core cycles of the whole bench run that the tile spends
// loading, bit flipping, in min-sum, and in none of them (halted, not chosen or waiting). A second
// top beside the bench; it reads the tiles' control registers by hierarchical name and prints one
// line a tile when the run ends.
module kiosk_tile_phases;
  localparam int TILES = 16;
  longint unsigned cycles[TILES];
  longint unsigned loading[TILES];
  longint unsigned flipping[TILES];
  longint unsigned minsum[TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_count
    initial begin
      cycles[t] = 0;
      loading[t] = 0;
      flipping[t] = 0;
      minsum[t] = 0;
    end
    always @(posedge kiosk_tb.dut.g_tile[t].u_tile.clk) begin
      cycles[t] += 1;
      if (kiosk_tb.dut.g_tile[t].u_tile.u_control.load_mode) loading[t] += 1;
      if (kiosk_tb.dut.g_tile[t].u_tile.u_control.flip_mode) flipping[t] += 1;
      if (kiosk_tb.dut.g_tile[t].u_tile.u_control.minsum_mode) minsum[t] += 1;
    end
  end

  final begin
    for (int t = 0; t < TILES; t++) begin
      $display("PHASES tile %0d cycles %0d load %0d flip %0d minsum %0d", t, cycles[t], loading[t], flipping[t],
               minsum[t]);
    end
  end
endmodule
