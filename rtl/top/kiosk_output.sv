module kiosk_output
  import kiosk_pkg::*;
#(
  parameter int NUM_TILES = 16
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic [NUM_TILES-1:0]              rd_valid,
  input  logic [NUM_TILES-1:0][LANES-1:0]   rd_data,

  input  logic                              read_start,
  input  logic                              fail_load,
  input  logic [3:0]                        winner,
  input  logic [7:0]                        status,
  input  logic [15:0]                       tag,
  input  logic [4*LANES-1:0]                channel_signs,
  output logic                              output_free,
  output logic                              read_done,

  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [4*LANES-1:0]                out_data,
  output logic [15:0]                       out_tag,
  output logic [7:0]                        out_status,
  output logic                              delivered
);

  localparam int BLOCK = CIRCULANT;

  // read-out OR tree, registered
  logic             readout_valid_q;
  logic [LANES-1:0] readout_q;
  logic [LANES-1:0] readout_or;

  always_comb begin
    readout_or = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      readout_or = readout_or | rd_data[t];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_valid_q <= 1'b0;
    end else begin
      readout_valid_q <= |rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    readout_q <= readout_or;
  end

  // unpermute, original block j is internal block (j + m) mod 4
  logic             reading_q;
  logic [1:0]       group_q;
  logic [1:0]       rotation_q;
  logic [LANES-1:0] unrotated;
  logic             beat_taken;
  logic             last_beat;

  always_comb begin
    for (int j = 0; j < BLOCKS_PER_GROUP; j++) begin
      logic [1:0] source;
      source = 2'(j) + rotation_q;
      unrotated[BLOCK * j +: BLOCK] = readout_q[BLOCK * source +: BLOCK];
    end
  end

  assign beat_taken = reading_q && readout_valid_q;
  assign last_beat = beat_taken && group_q == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading_q <= 1'b0;
      group_q <= '0;
    end else if (read_start) begin
      reading_q <= 1'b1;
      group_q <= '0;
    end else if (beat_taken) begin
      group_q <= group_q + 2'd1;
      if (last_beat) begin
        reading_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      rotation_q <= kiosk_code_pkg::tile_rotation(winner);
    end
  end

  assign read_done = last_beat;

  // output register
  logic                 out_valid_q;
  logic [4*LANES-1:0]   out_data_q;
  logic [15:0]          out_tag_q;
  logic [7:0]           out_status_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else if (fail_load || last_beat) begin
      out_valid_q <= 1'b1;
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fail_load) begin
      out_data_q <= channel_signs;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (beat_taken && group_q == 2'(g)) begin
          out_data_q[LANES * g +: LANES] <= unrotated;
        end
      end
    end
    if (fail_load || read_start) begin
      out_tag_q <= tag;
      out_status_q <= status;
    end
  end

  assign output_free = !out_valid_q;
  assign out_valid = out_valid_q && !reset;
  assign out_data = out_data_q;
  assign out_tag = out_tag_q;
  assign out_status = out_status_q;
  assign delivered = out_valid && out_ready;

endmodule
