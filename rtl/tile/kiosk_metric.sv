module kiosk_metric
  import kiosk_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic beat,
  input  logic last,
  input  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] channel_sign,
  input  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0][2:0] channel_magnitude,
  input  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] decision,
  output logic [METRIC_BITS-1:0] metric,
  output logic valid
);

  // masked magnitude sums of one beat, one per lane slot
  logic [BLOCKS_PER_GROUP-1:0][6:0] slot_sum;

  always_comb begin
    for (int j = 0; j < BLOCKS_PER_GROUP; j++) begin
      slot_sum[j] = '0;
      for (int k = 0; k < CIRCULANT; k++) begin
        if (channel_sign[j][k] != decision[j][k]) begin
          slot_sum[j] = slot_sum[j] + 7'(channel_magnitude[j][k]);
        end
      end
    end
  end

  logic [BLOCKS_PER_GROUP-1:0][6:0] slot_sum_q;
  logic [8:0] beat_sum;
  logic pending;
  logic pending_last;

  always_ff @(posedge clk) begin
    slot_sum_q <= slot_sum;
  end

  always_comb begin
    beat_sum = '0;
    for (int j = 0; j < BLOCKS_PER_GROUP; j++) begin
      beat_sum = beat_sum + 9'(slot_sum_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_last <= 1'b0;
      metric <= '0;
      valid <= 1'b0;
    end else begin
      pending <= beat;
      pending_last <= last;
      if (start) begin
        metric <= '0;
        valid <= 1'b0;
      end else if (pending) begin
        metric <= metric + METRIC_BITS'(beat_sum);
        valid <= pending_last;
      end
    end
  end

endmodule
