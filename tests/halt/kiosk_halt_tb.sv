module kiosk_halt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 16;
  localparam int RECORD_BITS = 1568;
  localparam int MAX_RECORDS = 256;
  localparam int STOP_LIMIT = 3;
  localparam int STATE_BITS = 4608;
  localparam int OUTPUT_TIMEOUT = 2000;
  localparam int AXI_TIMEOUT = 100;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam realtime HALF_PERIOD = 0.5;
  localparam realtime SETTLE = 0.1;

  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         axi_phase;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [15:0]  in_tag;
  logic         in_last;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         out_valid;
  logic [255:0] out_data;
  logic [15:0]  out_tag;
  logic [7:0]   out_status;
  logic [9:0]   scan_out;

  kiosk_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_phase(axi_phase),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_last(in_last),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(3'd0),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(4'hF),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(12'd0),
    .s_axil_arprot(3'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_status(out_status),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  // probes into every tile
  logic [TILES-1:0] flag;
  logic [TILES-1:0] halt;
  logic [TILES-1:0] loading;
  logic [TILES-1:0] minsum_command;
  logic [TILES-1:0][STATE_BITS-1:0] state;
  int sequencer_edges [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_probe
    assign flag[t] = dut.g_tile[t].u_tile.st_converged;
    assign halt[t] = dut.g_tile[t].u_tile.halt_q;
    assign loading[t] = dut.g_tile[t].u_tile.command_q == kiosk_pkg::CMD_LOAD;
    assign minsum_command[t] = dut.g_tile[t].u_tile.command_q == kiosk_pkg::CMD_MS;

    // decoding state: posterior file, check file and the sequencer's registers
    assign state[t] = STATE_BITS'({
      dut.g_tile[t].u_tile.decision,
      dut.g_tile[t].u_tile.magnitude,
      dut.g_tile[t].u_tile.flip_count,
      dut.g_tile[t].u_tile.syndrome,
      dut.g_tile[t].u_tile.min1,
      dut.g_tile[t].u_tile.min2,
      dut.g_tile[t].u_tile.position,
      dut.g_tile[t].u_tile.sign_product,
      dut.g_tile[t].u_tile.edge_sign,
      dut.g_tile[t].u_tile.u_control.load_mode,
      dut.g_tile[t].u_tile.u_control.flip_mode,
      dut.g_tile[t].u_tile.u_control.minsum_mode,
      dut.g_tile[t].u_tile.u_control.load_first,
      dut.g_tile[t].u_tile.u_control.gather_select,
      dut.g_tile[t].u_tile.u_control.read_select,
      dut.g_tile[t].u_tile.u_control.write_select,
      dut.g_tile[t].u_tile.u_control.steps_left,
      dut.g_tile[t].u_tile.u_control.issue_active,
      dut.g_tile[t].u_tile.u_control.issue_phase,
      dut.g_tile[t].u_tile.u_control.issue_layer,
      dut.g_tile[t].u_tile.u_control.last_iteration,
      dut.g_tile[t].u_tile.u_control.stage_valid,
      dut.g_tile[t].u_tile.u_control.stage_group,
      dut.g_tile[t].u_tile.u_control.stage_row,
      dut.g_tile[t].u_tile.u_control.stage_first
    });

    initial begin
      sequencer_edges[t] = 0;
    end

    always @(posedge dut.g_tile[t].u_tile.u_control.sequencer_clk) begin
      sequencer_edges[t]++;
    end
  end

  // halt events of the codeword in the tiles, one per flag
  int cycle;
  int events;
  int bit_flipping_events;
  int minsum_events;
  int worst_halt;
  int worst_stop;
  int failures;
  int event_edge [$];
  int event_tile [$];
  bit event_minsum [$];
  bit [TILES-1:0] flag_seen;
  bit minsum_started;
  int halt_edge [TILES];
  int last_sequencer_edge [TILES];
  int last_change_edge [TILES];
  int previous_sequencer_edges [TILES];
  logic [TILES-1:0][STATE_BITS-1:0] previous_state;

  function automatic void fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    failures++;
  endfunction

  // The earliest flag of a codeword sets the deadline: from its third edge on no tile may change.
  function automatic void close_events();
    int first;
    int halt_latency;
    int stop_latency;
    if (event_edge.size() == 0) begin
      return;
    end
    first = event_edge[0];
    for (int t = 0; t < TILES; t++) begin
      if (last_change_edge[t] >= first + STOP_LIMIT) begin
        fail($sformatf("tile %0d changed its decoding state %0d edges after the flag of tile %0d", t,
                       last_change_edge[t] - first, event_tile[0]));
      end
    end
    for (int e = 0; e < event_edge.size(); e++) begin
      for (int t = 0; t < TILES; t++) begin
        if (halt_edge[t] < 0) begin
          fail($sformatf("tile %0d never halted after the flag of tile %0d", t, event_tile[e]));
          continue;
        end
        halt_latency = halt_edge[t] > event_edge[e] ? halt_edge[t] - event_edge[e] : 0;
        stop_latency = last_sequencer_edge[t] > event_edge[e] ? last_sequencer_edge[t] - event_edge[e] + 1 : 1;
        worst_halt = halt_latency > worst_halt ? halt_latency : worst_halt;
        worst_stop = stop_latency > worst_stop ? stop_latency : worst_stop;
        if (stop_latency > STOP_LIMIT) begin
          fail($sformatf("tile %0d was clocked until %0d edges after the flag of tile %0d", t, stop_latency - 1,
                         event_tile[e]));
        end
      end
      events++;
      if (event_minsum[e]) begin
        minsum_events++;
      end else begin
        bit_flipping_events++;
      end
    end
    event_edge.delete();
    event_tile.delete();
    event_minsum.delete();
  endfunction

  function automatic void start_codeword();
    flag_seen = '0;
    minsum_started = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      halt_edge[t] = -1;
      last_sequencer_edge[t] = -1;
      last_change_edge[t] = -1;
    end
  endfunction

  // called after each rising edge, once the design has settled
  function automatic void monitor();
    for (int t = 0; t < TILES; t++) begin
      if (event_edge.size() > 0) begin
        if (state[t] != previous_state[t]) begin
          last_change_edge[t] = cycle;
        end
        if (sequencer_edges[t] != previous_sequencer_edges[t]) begin
          last_sequencer_edge[t] = cycle;
        end
        if (halt[t] && halt_edge[t] < 0) begin
          halt_edge[t] = cycle;
        end
      end
      previous_state[t] = state[t];
      previous_sequencer_edges[t] = sequencer_edges[t];
    end

    // a new command at the tiles' pins ends the window
    if (loading[0]) begin
      close_events();
      start_codeword();
    end

    minsum_started |= |minsum_command;

    if (dut.u_control.decoding) begin
      for (int t = 0; t < TILES; t++) begin
        if (flag[t] && !flag_seen[t]) begin
          flag_seen[t] = 1'b1;
          if (event_edge.size() == 0) begin
            for (int u = 0; u < TILES; u++) begin
              halt_edge[u] = halt[u] ? cycle : -1;
              last_sequencer_edge[u] = -1;
              last_change_edge[u] = -1;
            end
          end
          event_edge.push_back(cycle);
          event_tile.push_back(t);
          event_minsum.push_back(minsum_started);
        end
      end
    end
  endfunction

  // inputs change on the falling edge; the AXI clock rises at the next core edge when axi_phase is high
  task automatic step();
    @(negedge clk);
    cycle++;
    monitor();
    axi_phase = ~axi_phase;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    while (!axi_phase) begin
      step();
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    forever begin
      #(SETTLE);
      if (axi_phase) begin
        if (s_axil_bvalid) begin
          step();
          break;
        end
        address_done |= s_axil_awvalid && s_axil_awready;
        data_done |= s_axil_wvalid && s_axil_wready;
      end
      step();
      s_axil_awvalid = s_axil_awvalid && !address_done;
      s_axil_wvalid = s_axil_wvalid && !data_done;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        $display("cycle %0d: write to %h not answered", cycle, address);
        $display("HALT FAIL");
        $fatal(1);
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  logic [RECORD_BITS-1:0] memory [0:MAX_RECORDS];
  logic [31:0] configuration;
  int codewords;

  task automatic run_record(input string name, input int index, input logic [RECORD_BITS-1:0] record);
    logic [15:0] tag;
    logic [31:0] wanted;
    logic [255:0] expected_data;
    logic [7:0] expected_status;
    int waited;
    tag = record[1552 +: 16];
    wanted = {25'd0, record[1544 +: 3], record[1548 +: 4]};
    expected_data = record[8 +: 256];
    expected_status = record[0 +: 8];
    if (wanted != configuration) begin
      axi_write(ADDRESS_CONFIG, wanted);
      configuration = wanted;
    end

    for (int beat = 0; beat < 5; beat++) begin
      in_valid = 1'b1;
      in_data = record[1288 - 256 * beat +: 256];
      in_tag = tag;
      in_last = beat == 4;
      #(SETTLE);
      while (!in_ready) begin
        step();
        #(SETTLE);
      end
      step();
    end
    in_valid = 1'b0;
    in_last = 1'b0;

    waited = 0;
    forever begin
      #(SETTLE);
      if (out_valid) begin
        break;
      end
      step();
      waited++;
      if (waited > OUTPUT_TIMEOUT) begin
        $display("%s record %0d: no output", name, index);
        $display("HALT FAIL");
        $fatal(1);
      end
    end
    if (out_data != expected_data || out_status != expected_status || out_tag != tag) begin
      fail($sformatf("%s record %0d: status %h tag %h, expected status %h tag %h%s", name, index, out_status,
                     out_tag, expected_status, tag, out_data != expected_data ? ", data differs" : ""));
    end
    step();
    codewords++;
  endtask

  initial begin
    string name;
    int count;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_phase = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_tag = '0;
    in_last = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_bready = 1'b0;
    cycle = 0;
    events = 0;
    bit_flipping_events = 0;
    minsum_events = 0;
    worst_halt = 0;
    worst_stop = 0;
    failures = 0;
    codewords = 0;
    configuration = 32'h48;
    start_codeword();
    repeat (16) begin
      step();
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) begin
      step();
    end

    for (int file = 0; $value$plusargs($sformatf("case%0d=%%s", file), name); file++) begin
      for (int i = 0; i <= MAX_RECORDS; i++) begin
        memory[i] = 'x;
      end
      $readmemh(name, memory);
      count = int'(memory[0][31:0]);
      if ($isunknown(memory[0][31:0]) || count < 1 || count > MAX_RECORDS) begin
        $display("%s: no records", name);
        $display("HALT FAIL");
        $fatal(1);
      end
      for (int i = 1; i <= count; i++) begin
        run_record(name, i, memory[i]);
      end
    end
    repeat (64) begin
      step();
    end
    close_events();

    $display("%0d codewords, %0d halt events (%0d in bit flipping, %0d in min-sum), %0d tiles each", codewords, events,
             bit_flipping_events, minsum_events, TILES);
    $display("halt register max %0d edges after the flag", worst_halt);
    $display("halt latency max %0d cycles", worst_stop);
    if (bit_flipping_events == 0 || minsum_events == 0) begin
      fail("the vectors did not halt in both bit flipping and min-sum");
    end
    if (failures > 0) begin
      $display("HALT FAIL");
      $fatal(1);
    end
    $display("HALT PASS");
    $finish;
  end

endmodule
