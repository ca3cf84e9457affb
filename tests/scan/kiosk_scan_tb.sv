module kiosk_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 10;
  localparam int CORE_CHAINS = 8;
  localparam int WINDOW = 512;
  localparam int MAX_SAMPLES = 32768;
  localparam realtime HALF_PERIOD = 5.0;

  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         axi_phase;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;
  logic         in_ready;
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

  // functional inputs are held idle
  kiosk_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_phase(axi_phase),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(256'd0),
    .in_tag(16'd0),
    .in_last(1'b0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(12'd0),
    .s_axil_awprot(3'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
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
    .out_ready(1'b0),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_status(out_status),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  // expected chains
  int length [CHAINS];
  int inverting [CHAINS];
  int samples [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])
          || !$value$plusargs($sformatf("inverting%0d=%%d", k), inverting[k])) begin
        $display("chain %0d: no expected length or inversion given", k);
        $display("SCAN FAIL");
        $fatal(1);
      end
      samples[k] = length[k] + WINDOW;
      if (samples[k] > MAX_SAMPLES) begin
        $display("chain %0d: %0d flops is over the bench's %0d", k, length[k], MAX_SAMPLES - WINDOW);
        $display("SCAN FAIL");
        $fatal(1);
      end
    end
  end

  // one pseudo-random pattern per chain, so that crossed chains show
  logic [31:0] pattern_state [CHAINS];

  function automatic logic next_bit(input int k);
    logic [31:0] x;
    x = pattern_state[k];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    pattern_state[k] = x;
    return x[0];
  endfunction

  bit pushed [CHAINS][MAX_SAMPLES];
  bit seen [CHAINS][MAX_SAMPLES];
  int count [CHAINS];

  // Inputs change on the falling edge. An AXI chain takes a new bit once per AXI cycle and holds it
  // for two core cycles, and is sampled just before that, so whichever core edge carries the AXI edge
  // the n-th sample holds the bit pushed L - 1 AXI cycles earlier.
  task automatic shift();
    int core_needed;
    int axi_needed;
    core_needed = 0;
    axi_needed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      pattern_state[k] = 32'h9E37_79B9 * (k + 1);
      count[k] = 0;
      if (k < CORE_CHAINS) begin
        core_needed = samples[k] > core_needed ? samples[k] : core_needed;
      end else begin
        axi_needed = samples[k] > axi_needed ? samples[k] : axi_needed;
      end
    end
    core_needed = core_needed > 2 * axi_needed ? core_needed : 2 * axi_needed;
    for (int cycle = 0; cycle < core_needed; cycle++) begin
      @(negedge clk);
      axi_phase = ~axi_phase;
      for (int k = 0; k < CHAINS; k++) begin
        if (k >= CORE_CHAINS && !axi_phase) begin
          continue;
        end
        if (count[k] > 0 && count[k] <= MAX_SAMPLES) begin
          seen[k][count[k] - 1] = scan_out[k];
        end
        if (count[k] < MAX_SAMPLES) begin
          pushed[k][count[k]] = next_bit(k);
          scan_in[k] = pushed[k][count[k]];
          count[k]++;
        end
      end
    end
    // the last bit pushed has no sample yet
    for (int k = 0; k < CHAINS; k++) begin
      count[k]--;
    end
  endtask

  // sample n holds pushed bit n - delay, possibly inverted
  function automatic bit passes(input int k, input int delay, input int invert, input int last);
    for (int n = delay; n < last; n++) begin
      if (seen[k][n] != (pushed[k][n - delay] ^ invert[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int failures;

  task automatic judge(input int k);
    int last;
    int found_length;
    int found_inverting;
    string domain;
    last = count[k];
    domain = k < CORE_CHAINS ? "core" : "AXI";
    found_length = -1;
    found_inverting = 0;
    if (last - (length[k] - 1) >= WINDOW && passes(k, length[k] - 1, inverting[k], last)) begin
      found_length = length[k];
      found_inverting = inverting[k];
    end else begin
      for (int delay = 0; delay <= last - WINDOW && found_length < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (passes(k, delay, invert, last)) begin
            found_length = delay + 1;
            found_inverting = invert;
            break;
          end
        end
      end
    end
    if (found_length < 0) begin
      $display("chain %0d (%s): no length up to %0d flops passes the pattern, %0d expected", k, domain,
               last - WINDOW + 1, length[k]);
      failures++;
    end else if (found_length != length[k] || found_inverting != inverting[k]) begin
      $display("chain %0d (%s): %0d flops, %s, but %0d flops, %s expected", k, domain, found_length,
               found_inverting ? "inverting" : "not inverting", length[k], inverting[k] ? "inverting" : "not inverting");
      failures++;
    end else begin
      $display("chain %0d (%s): %0d flops, %s, %0d bits through", k, domain, found_length,
               found_inverting ? "inverting" : "not inverting", last - length[k] + 1);
    end
  endtask

  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_phase = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    #1;
    shift();
    for (int k = 0; k < CHAINS; k++) begin
      judge(k);
    end
    if (failures > 0) begin
      $display("scan chains %0d of %0d pass", CHAINS - failures, CHAINS);
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("scan chains %0d of %0d pass", CHAINS, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
