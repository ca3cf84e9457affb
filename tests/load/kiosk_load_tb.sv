module kiosk_load_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int TILES = 16;
  localparam int RECORD_BITS = 1568;
  localparam int MAX_RECORDS = 256;
  localparam int LATENCY_LIMIT = 400;
  // a fifth beat waits until the codeword ahead enters selection, after which the budget gives that
  // codeword 23 cycles to its output beat (halt 3, re-broadcast and comparison 12, read-out 8)
  localparam int HOLD_LEAD = 23;
  localparam int PROGRESS_TIMEOUT = 4000;
  localparam int RESET_CYCLES = 8;
  localparam logic [7:0] CONFIG_RESET = 8'h48;

  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         axi_phase;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [15:0]  in_tag;
  logic         in_last;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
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

  kiosk_top #(.NUM_TILES(TILES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_phase(axi_phase),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_last(in_last),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(12'd0),
    .s_axil_awprot(3'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'h0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(12'd0),
    .s_axil_arprot(3'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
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
      #0.5;
      clk = ~clk;
    end
  end

  int cycle;

  // inputs change after the falling edge; axi_phase toggles every cycle
  task automatic step();
    @(negedge clk);
    cycle++;
    axi_phase = ~axi_phase;
  endtask

  int errors;

  task automatic give_up(input string message);
    $display("cycle %0d: %s", cycle, message);
    $display("LOAD FAIL");
    $fatal(1);
  endtask

  // a failed check lets the run go on, so one fault shows in every check it fails
  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
  endtask

  logic [RECORD_BITS-1:0] memory [0:MAX_RECORDS];
  int count;
  int last_edge [0:MAX_RECORDS-1];

  function automatic logic [255:0] beat_of(input int index, input int beat);
    return memory[index + 1][1288 - 256 * beat +: 256];
  endfunction

  initial begin
    string name;
    int sent;
    int beat;
    int delivered;
    int waited;
    int checked;
    int latency;
    int lead;
    int max_latency;
    int max_lead;
    int leads;
    logic [RECORD_BITS-1:0] record;
    cycle = 0;
    errors = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_phase = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_tag = '0;
    in_last = 1'b0;
    if (!$value$plusargs("case=%s", name)) begin
      give_up("no +case");
    end
    for (int i = 0; i <= MAX_RECORDS; i++) begin
      memory[i] = 'x;
    end
    $readmemh(name, memory);
    count = int'(memory[0][31:0]);
    if ($isunknown(memory[0][31:0]) || count < 2 || count > MAX_RECORDS) begin
      give_up($sformatf("%s: fewer than two records", name));
    end
    for (int i = 1; i <= count; i++) begin
      if ($isunknown(memory[i])) begin
        give_up($sformatf("%s: record %0d unreadable", name, i - 1));
      end
    end

    repeat (RESET_CYCLES) begin
      step();
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) begin
      step();
    end

    sent = 0;
    beat = 0;
    delivered = 0;
    waited = 0;
    checked = 0;
    max_latency = 0;
    max_lead = -1000000;
    leads = 0;
    while (delivered < count) begin
      step();
      // next beat
      if (sent < count) begin
        in_valid = 1'b1;
        in_data = beat_of(sent, beat);
        in_tag = memory[sent + 1][1552 +: 16];
        in_last = beat == 4;
      end else begin
        in_valid = 1'b0;
        in_data = '0;
        in_tag = '0;
        in_last = 1'b0;
      end
      // sample a quarter cycle before the edge numbered cycle
      #0.25;
      if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        give_up($sformatf("in_ready %b out_valid %b unknown", in_ready, out_valid));
      end
      // input first, so a fifth beat taken at the edge of the output ahead has a lead of 0
      if (in_valid && in_ready) begin
        waited = 0;
        if (beat == 4) begin
          last_edge[sent] = cycle;
          sent++;
          beat = 0;
        end else begin
          beat++;
        end
      end else if (sent < count) begin
        waited++;
        if (waited > PROGRESS_TIMEOUT) begin
          give_up($sformatf("record %0d beat %0d has waited %0d cycles for in_ready", sent, beat,
                            PROGRESS_TIMEOUT));
        end
      end
      if (out_valid) begin
        if (delivered >= sent) begin
          give_up($sformatf("output with tag %h while no codeword is outstanding", out_tag));
        end
        record = memory[delivered + 1];
        if (out_tag !== record[1552 +: 16]) begin
          fail($sformatf("record %0d: output tag %h, expected %h", delivered, out_tag, record[1552 +: 16]));
        end
        if (record[1544 +: 8] == {CONFIG_RESET[3:0], 1'b0, CONFIG_RESET[6:4]}) begin
          if (out_data !== record[8 +: 256] || out_status !== record[7:0]) begin
            fail($sformatf("record %0d: output data or status %h differs, expected status %h", delivered,
                           out_status, record[7:0]));
          end
          checked++;
        end
        latency = cycle - last_edge[delivered];
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("record %0d left %0d cycles after its last beat, over %0d", delivered, latency,
                         LATENCY_LIMIT));
        end
        // the next codeword's fifth beat, if it was taken while this one had not left
        if (sent > delivered + 1) begin
          lead = cycle - last_edge[delivered + 1];
          leads++;
          if (lead > max_lead) begin
            max_lead = lead;
          end
          if (lead > HOLD_LEAD) begin
            fail($sformatf("record %0d: its fifth beat was taken %0d cycles before record %0d left, over %0d",
                           delivered + 1, lead, delivered, HOLD_LEAD));
          end
        end
        delivered++;
      end
      if (sent == count && cycle - last_edge[count - 1] > PROGRESS_TIMEOUT) begin
        give_up($sformatf("record %0d has not left after %0d cycles", delivered, PROGRESS_TIMEOUT));
      end
    end
    $display("%0d codewords, %0d outputs compared with their records, %0d cycles", count, checked, cycle);
    $display("largest latency %0d cycles (limit %0d)", max_latency, LATENCY_LIMIT);
    if (checked == 0) begin
      give_up("no record's iteration fields equal CONFIG's reset value, so no output was compared");
    end
    if (leads == 0) begin
      give_up("no fifth beat was taken before the codeword ahead of it left, so the hold was not tested");
    end
    $display("%0d fifth beats taken before the codeword ahead left, the largest lead %0d cycles (limit %0d)",
             leads, max_lead, HOLD_LEAD);
    if (errors > 0) begin
      give_up($sformatf("%0d failed checks", errors));
    end
    $display("LOAD PASS");
    $finish;
  end

endmodule
