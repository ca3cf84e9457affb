module kiosk_posterior_rf
  import kiosk_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // write controls per column block
  input  logic [COLUMN_BLOCKS-1:0] decision_enable,
  input  logic [COLUMN_BLOCKS-1:0] magnitude_enable,
  input  logic [COLUMN_BLOCKS-1:0] count_enable,
  input  logic flip_mode,
  input  logic count_clear,

  // write data per lane slot
  input  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] flip,
  input  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] write_sign,
  input  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0][3:0] write_magnitude,

  // contents
  output logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0] decision,
  output logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0][3:0] magnitude,
  output logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0][1:0] flip_count
);

  // The decision doubles as the posterior sign. During bit flipping the magnitude field
  // holds the channel magnitude, which the first min-sum read turns into the seed.
  for (genvar c = 0; c < COLUMN_BLOCKS; c++) begin : g_block
    localparam int SLOT = c % BLOCKS_PER_GROUP;

    logic decision_clk;
    logic magnitude_clk;
    logic count_clk;

    kiosk_clock_gate u_decision_gate (
      .clk(clk),
      .enable(decision_enable[c]),
      .test_enable(scan_en),
      .gated_clk(decision_clk)
    );

    kiosk_clock_gate u_magnitude_gate (
      .clk(clk),
      .enable(magnitude_enable[c]),
      .test_enable(scan_en),
      .gated_clk(magnitude_clk)
    );

    kiosk_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_enable[c]),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    logic [CIRCULANT-1:0] block_decision;
    logic [CIRCULANT-1:0][3:0] block_magnitude;
    logic [CIRCULANT-1:0][1:0] block_count;

    always_ff @(posedge decision_clk) begin
      if (flip_mode) begin
        block_decision <= block_decision ^ flip[SLOT];
      end else begin
        block_decision <= write_sign[SLOT];
      end
    end

    always_ff @(posedge magnitude_clk) begin
      block_magnitude <= write_magnitude[SLOT];
    end

    // saturating flip count
    always_ff @(posedge count_clk) begin
      for (int k = 0; k < CIRCULANT; k++) begin
        if (count_clear) begin
          block_count[k] <= 2'd0;
        end else if (flip[SLOT][k] && block_count[k] != 2'd3) begin
          block_count[k] <= block_count[k] + 2'd1;
        end
      end
    end

    assign decision[c] = block_decision;
    assign magnitude[c] = block_magnitude;
    assign flip_count[c] = block_count;
  end

endmodule
