module kiosk_clock_div (
  input  logic clk,
  input  logic axi_phase,
  output logic axi_clk,
  output logic core_phase
);

  // the two registers hold the same value and are kept apart, one drives a clock and the other is data
  (* keep *) logic divider_q;
  (* keep *) logic phase_q;

  always_ff @(posedge clk) begin
    divider_q <= axi_phase;
  end

  always_ff @(posedge clk) begin
    phase_q <= axi_phase;
  end

  // axi_clk is defined on this buffer's output
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A(divider_q),
    .Y(axi_clk)
  );

  assign core_phase = phase_q;

endmodule
