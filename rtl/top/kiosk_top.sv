module kiosk_top
  import kiosk_pkg::*;
#(
  parameter int NUM_TILES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 axi_rst_n,
  input  logic                 axi_phase,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [15:0]          in_tag,
  input  logic                 in_last,

  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [11:0]          s_axil_awaddr,
  input  logic [2:0]           s_axil_awprot,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  output logic [1:0]           s_axil_bresp,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  input  logic [11:0]          s_axil_araddr,
  input  logic [2:0]           s_axil_arprot,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [4*LANES-1:0]   out_data,
  output logic [15:0]          out_tag,
  output logic [7:0]           out_status,

  input  logic                 scan_en,
  input  logic [9:0]           scan_in,
  output logic [9:0]           scan_out
);

  // clocks and resets
  logic axi_clk;
  logic core_phase;
  logic core_reset;
  logic axi_reset;
  logic tile_reset_q;

  kiosk_clock_div u_clock_div (
    .clk(clk),
    .axi_phase(axi_phase),
    .axi_clk(axi_clk),
    .core_phase(core_phase)
  );

  kiosk_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  kiosk_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .reset_n(axi_rst_n),
    .reset(axi_reset)
  );

  always_ff @(posedge clk) begin
    tile_reset_q <= core_reset;
  end

  // tile interface
  logic                                  bc_valid;
  logic [BEAT_BITS-1:0]                  bc_data;
  command_t [NUM_TILES-1:0]              ctl_cmd;
  logic [3:0]                            ctl_bf_iterations;
  logic [2:0]                            ctl_ms_iterations;
  logic [NUM_TILES-1:0]                  ctl_halt;
  logic [NUM_TILES-1:0]                  st_converged;
  logic [NUM_TILES-1:0]                  st_done;
  logic [NUM_TILES-1:0][WEIGHT_BITS-1:0] st_weight;
  logic [NUM_TILES-1:0][METRIC_BITS-1:0] st_metric;
  logic [NUM_TILES-1:0]                  st_metric_valid;
  logic [NUM_TILES-1:0]                  rd_valid;
  logic [NUM_TILES-1:0][LANES-1:0]       rd_data;
  logic [NUM_TILES:0][TILE_CHAINS-1:0]   chain;
  logic                                  decoding;

  // units
  logic                 enter_selection;
  logic                 pending;
  logic                 release_half;
  logic                 broadcast_start;
  logic [15:0]          read_tag;
  logic [4*LANES-1:0]   read_signs;
  logic                 framing_event;
  logic [3:0]           config_bf_iterations;
  logic [2:0]           config_ms_iterations;
  logic                 output_free;
  logic                 read_done;
  logic                 read_start;
  logic                 fail_load;
  logic [3:0]           winner;
  logic [7:0]           status;
  logic                 delivered;

  kiosk_llr_store u_llr_store (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_last(in_last),
    .enter_selection(enter_selection),
    .pending(pending),
    .release_half(release_half),
    .broadcast_start(broadcast_start),
    .bc_valid(bc_valid),
    .bc_data(bc_data),
    .read_tag(read_tag),
    .read_signs(read_signs),
    .framing_event(framing_event)
  );

  kiosk_control #(
    .NUM_TILES(NUM_TILES)
  ) u_control (
    .clk(clk),
    .reset(core_reset),
    .pending(pending),
    .release_half(release_half),
    .broadcast_start(broadcast_start),
    .enter_selection(enter_selection),
    .config_bf_iterations(config_bf_iterations),
    .config_ms_iterations(config_ms_iterations),
    .ctl_cmd(ctl_cmd),
    .ctl_bf_iterations(ctl_bf_iterations),
    .ctl_ms_iterations(ctl_ms_iterations),
    .ctl_halt(ctl_halt),
    .st_converged(st_converged),
    .st_done(st_done),
    .st_weight(st_weight),
    .st_metric(st_metric),
    .st_metric_valid(st_metric_valid),
    .decoding(decoding),
    .output_free(output_free),
    .read_done(read_done),
    .read_start(read_start),
    .fail_load(fail_load),
    .winner(winner),
    .status(status)
  );

  kiosk_output #(
    .NUM_TILES(NUM_TILES)
  ) u_output (
    .clk(clk),
    .reset(core_reset),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .read_start(read_start),
    .fail_load(fail_load),
    .winner(winner),
    .status(status),
    .tag(read_tag),
    .channel_signs(read_signs),
    .output_free(output_free),
    .read_done(read_done),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_status(out_status),
    .delivered(delivered)
  );

  kiosk_axil_regs u_axil_regs (
    .clk(clk),
    .core_reset(core_reset),
    .core_phase(core_phase),
    .delivered_event(delivered),
    .failure_event(delivered && !out_status[0]),
    .minsum_event(delivered && out_status[1]),
    .framing_event(framing_event),
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .config_bf_iterations(config_bf_iterations),
    .config_ms_iterations(config_ms_iterations)
  );

  // tile array, scan chains 0..7 run through the tiles in index order
  assign chain[0] = scan_in[TILE_CHAINS-1:0];

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    kiosk_tile u_tile (
      .clk(clk),
      .rst(tile_reset_q),
      .tile_id(4'(t)),
      .bc_valid(bc_valid),
      .bc_data(bc_data),
      .ctl_cmd(ctl_cmd[t]),
      .ctl_bf_iterations(ctl_bf_iterations),
      .ctl_ms_iterations(ctl_ms_iterations),
      .ctl_halt(ctl_halt[t]),
      .st_converged(st_converged[t]),
      .st_done(st_done[t]),
      .st_weight(st_weight[t]),
      .st_metric(st_metric[t]),
      .st_metric_valid(st_metric_valid[t]),
      .rd_valid(rd_valid[t]),
      .rd_data(rd_data[t]),
      .scan_en(scan_en),
      .scan_in(chain[t]),
      .scan_out(chain[t+1])
    );
  end

  // the AXI chains are stitched by the flow
  assign scan_out = {{AXI_CHAINS{1'b0}}, chain[NUM_TILES]};

  logic unused_scan;

  assign unused_scan = ^scan_in[TILE_CHAINS +: AXI_CHAINS];

  // a flag during bit flipping or min-sum reaches every tile's halt input one cycle later
  halt_follows_flag: assert property (
    @(posedge clk) disable iff (core_reset)
    (decoding && |st_converged) |=> &ctl_halt
  );

endmodule
