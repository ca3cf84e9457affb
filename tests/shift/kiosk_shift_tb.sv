// Shift mode after functional operation, with the design's assertions on.
// The block powers up in functional mode (clk at 1 GHz, axi_phase toggling, CONFIG at its reset value,
// out_ready high), takes one codeword of five beats, and then enters shift mode: scan_en high, clk at
// 100 MHz, axi_phase toggling on every cycle, random scan_in. The point of entry is chosen by +entry:
//   powerup   before any codeword
//   idle      once the codeword is delivered and 50 idle cycles later
//   decoding  100 cycles after the last beat, which must find the block still decoding
// The codeword is the first record of the file given by +case (its beats only; the expected output
// is not compared, since CONFIG stays at reset and the tile count may differ from the model's).
// The run passes when no assertion fails and the last line reads SHIFT PASS.
module kiosk_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int TILES = 16;
  localparam int RECORD_BITS = 1568;
  localparam int MAX_RECORDS = 256;
  localparam int OUTPUT_TIMEOUT = 3000;
  localparam int SHIFT_CYCLES = 64;
  localparam int RESET_CYCLES = 8;
  localparam realtime CORE_HALF_PERIOD = 0.5;
  localparam realtime SHIFT_HALF_PERIOD = 5.0;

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
  logic         scan_en;
  logic [9:0]   scan_in;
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
    .s_axil_wstrb(4'hF),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  realtime half_period;

  initial begin
    clk = 1'b0;
    half_period = CORE_HALF_PERIOD;
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

  int cycle;

  // inputs change after the falling edge; axi_phase toggles every cycle in both modes
  task automatic step();
    @(negedge clk);
    cycle++;
    axi_phase = ~axi_phase;
    scan_in = scan_en ? 10'($urandom) : '0;
  endtask

  task automatic give_up(input string message);
    $display("cycle %0d: %s", cycle, message);
    $display("SHIFT FAIL");
    $fatal(1);
  endtask

  logic [RECORD_BITS-1:0] memory [0:MAX_RECORDS];

  task automatic send_codeword(input string name);
    logic [RECORD_BITS-1:0] record;
    int count;
    for (int i = 0; i <= MAX_RECORDS; i++) begin
      memory[i] = 'x;
    end
    $readmemh(name, memory);
    count = int'(memory[0][31:0]);
    if ($isunknown(memory[0][31:0]) || count < 1 || count > MAX_RECORDS) begin
      give_up($sformatf("%s: no records", name));
    end
    record = memory[1];
    for (int beat = 0; beat < 5; beat++) begin
      in_valid = 1'b1;
      in_data = record[1288 - 256 * beat +: 256];
      in_tag = record[1552 +: 16];
      in_last = beat == 4;
      #0.1;
      while (!in_ready) begin
        step();
        #0.1;
      end
      step();
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
  endtask

  task automatic wait_output();
    int waited;
    waited = 0;
    forever begin
      #0.1;
      if (out_valid) begin
        break;
      end
      step();
      waited++;
      if (waited > OUTPUT_TIMEOUT) begin
        give_up("no output");
      end
    end
    step();
  endtask

  // tiles whose halt register is high, as the design holds it when shift mode starts
  function automatic int halted_tiles();
    int count;
    count = 0;
    for (int t = 0; t < TILES; t++) begin
      count += int'(dut.ctl_halt[t]);
    end
    return count;
  endfunction

  initial begin
    string entry;
    string name;
    cycle = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_phase = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_tag = '0;
    in_last = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("entry=%s", entry)) begin
      give_up("no +entry");
    end
    if (entry != "powerup" && !$value$plusargs("case=%s", name)) begin
      give_up("no +case");
    end

    repeat (RESET_CYCLES) begin
      step();
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) begin
      step();
    end

    case (entry)
      "powerup": ;
      "idle": begin
        send_codeword(name);
        wait_output();
        repeat (50) begin
          step();
        end
      end
      "decoding": begin
        send_codeword(name);
        repeat (100) begin
          step();
        end
        if (!dut.u_control.decoding) begin
          give_up("the codeword was no longer decoding at the point of entry");
        end
      end
      default: give_up($sformatf("unknown entry %s", entry));
    endcase

    $display("cycle %0d: shift mode from %s, %0d of %0d tiles halted", cycle, entry, halted_tiles(), TILES);
    scan_en = 1'b1;
    half_period = SHIFT_HALF_PERIOD;
    repeat (SHIFT_CYCLES) begin
      step();
    end
    $display("%0d shift cycles", SHIFT_CYCLES);
    $display("SHIFT PASS");
    $finish;
  end

endmodule
