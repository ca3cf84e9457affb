module kiosk_check_rf
  import kiosk_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // syndrome
  input  logic syndrome_enable,
  input  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0] syndrome_next,
  output logic [ROW_BLOCKS-1:0][CIRCULANT-1:0] syndrome,

  // check minima, written once per layer
  input  logic [ROW_BLOCKS-1:0] minimum_enable,
  input  logic [CIRCULANT-1:0][3:0] min1_next,
  input  logic [CIRCULANT-1:0][3:0] min2_next,
  input  logic [CIRCULANT-1:0][3:0] position_next,
  input  logic [CIRCULANT-1:0] sign_product_next,
  output logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3:0] min1,
  output logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3:0] min2,
  output logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3:0] position,
  output logic [ROW_BLOCKS-1:0][CIRCULANT-1:0] sign_product,

  // edge signs, written per group of three edges
  input  logic [ROW_BLOCKS-1:0][GROUPS-1:0] edge_sign_enable,
  input  logic [CIRCULANT-1:0][2:0] edge_sign_next,
  output logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3*GROUPS-1:0] edge_sign
);

  // syndrome
  logic syndrome_clk;

  kiosk_clock_gate u_syndrome_gate (
    .clk(clk),
    .enable(syndrome_enable),
    .test_enable(scan_en),
    .gated_clk(syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    if (rst) begin
      syndrome <= '0;
    end else begin
      syndrome <= syndrome_next;
    end
  end

  for (genvar r = 0; r < ROW_BLOCKS; r++) begin : g_row
    logic minimum_clk;

    kiosk_clock_gate u_minimum_gate (
      .clk(clk),
      .enable(minimum_enable[r]),
      .test_enable(scan_en),
      .gated_clk(minimum_clk)
    );

    logic [CIRCULANT-1:0][3:0] row_min1;
    logic [CIRCULANT-1:0][3:0] row_min2;
    logic [CIRCULANT-1:0][3:0] row_position;
    logic [CIRCULANT-1:0] row_sign_product;

    always_ff @(posedge minimum_clk) begin
      row_min1 <= min1_next;
      row_min2 <= min2_next;
      row_position <= position_next;
      row_sign_product <= sign_product_next;
    end

    assign min1[r] = row_min1;
    assign min2[r] = row_min2;
    assign position[r] = row_position;
    assign sign_product[r] = row_sign_product;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic sign_clk;

      kiosk_clock_gate u_sign_gate (
        .clk(clk),
        .enable(edge_sign_enable[r][g]),
        .test_enable(scan_en),
        .gated_clk(sign_clk)
      );

      logic [CIRCULANT-1:0][2:0] group_sign;

      always_ff @(posedge sign_clk) begin
        group_sign <= edge_sign_next;
      end

      for (genvar i = 0; i < CIRCULANT; i++) begin : g_check
        assign edge_sign[r][i][3*g +: 3] = group_sign[i];
      end
    end
  end

endmodule
