module kiosk_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // both edges of the reset are synchronized, so the output is an ordinary clocked signal
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], ~reset_n};
  end

  assign reset = stage_q[1];

endmodule
