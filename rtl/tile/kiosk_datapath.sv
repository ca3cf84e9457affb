module kiosk_datapath
  import kiosk_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // broadcast beat in original block order
  input  logic [BEAT_BITS-1:0] beat,
  input  logic [BLOCKS_PER_GROUP-1:0] rotation_select,

  // phase
  input  logic load_mode,
  input  logic flip_mode,
  input  logic minsum_mode,
  input  logic load_first,

  // one-hot group per lane slot
  input  logic [BLOCKS_PER_GROUP-1:0][GROUPS-1:0] gather_select,
  input  logic [BLOCKS_PER_GROUP-1:0][GROUPS-1:0] read_select,
  input  logic [BLOCKS_PER_GROUP-1:0][GROUPS-1:0] write_select,
  input  logic [GROUPS-1:0] beat_select,

  // min-sum stage positions
  input  logic [2:0] read_group,
  input  logic [1:0] read_row,
  input  logic read_first,
  input  logic [GROUPS-1:0] read_group_select,
  input  logic [2:0][BLOCKS_PER_GROUP-1:0] read_stream_slot,
  input  logic [2:0] merge_group,
  input  logic [2:0] message_group,
  input  logic [1:0] message_row,
  input  logic [2:0] update_group,
  input  logic [GROUPS-1:0] write_group_select,
  input  logic [BLOCKS_PER_GROUP-1:0][2:0] write_slot_stream,

  // min-sum stage enables
  input  logic read_enable,
  input  logic subtract_enable,
  input  logic merge_enable,
  input  logic message_enable,
  input  logic update_enable,
  input  logic [GROUPS-1:0] buffer_enable,

  // posterior file
  input  logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0] decision,
  input  logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0][3:0] magnitude,
  input  logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0] count_high,
  output logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] flip,
  output logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] write_sign,
  output logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0][3:0] write_magnitude,

  // check file
  input  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0] syndrome,
  input  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3:0] min1,
  input  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3:0] min2,
  input  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3:0] position,
  input  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0] sign_product,
  input  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3*GROUPS-1:0] edge_sign,
  output logic [ROW_BLOCKS-1:0][CIRCULANT-1:0] syndrome_next,
  output logic [CIRCULANT-1:0][3:0] min1_next,
  output logic [CIRCULANT-1:0][3:0] min2_next,
  output logic [CIRCULANT-1:0][3:0] position_next,
  output logic [CIRCULANT-1:0] sign_product_next,
  output logic [CIRCULANT-1:0][2:0] edge_sign_next,

  // metric and read-out
  output logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] channel_sign,
  output logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0][2:0] channel_magnitude,
  output logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] beat_decision
);

  localparam int SLOTS = BLOCKS_PER_GROUP;
  localparam int DIAGONALS = 3;

  // sign-magnitude sum or difference, saturating at 15; a zero result keeps the sign of a
  function automatic logic [4:0] combine(input logic [4:0] a, input logic [4:0] b, input logic subtract);
    logic b_sign;
    logic same;
    logic below;
    logic [4:0] sum;
    logic [4:0] difference;
    logic [3:0] result;
    b_sign = b[4] ^ subtract;
    same = a[4] == b_sign;
    sum = {1'b0, a[3:0]} + {1'b0, b[3:0]};
    difference = {1'b0, a[3:0]} - {1'b0, b[3:0]};
    below = difference[4];
    if (same) begin
      result = sum[4] ? 4'hf : sum[3:0];
    end else if (below) begin
      result = 4'd0 - difference[3:0];
    end else begin
      result = difference[3:0];
    end
    return {a[4] ^ (!same && below), result};
  endfunction

  // check-to-bit message with offset 1
  function automatic logic [4:0] message(
    input logic [3:0] smallest,
    input logic [3:0] second,
    input logic [3:0] smallest_edge,
    input logic product,
    input logic own_sign,
    input logic [3:0] edge_index
  );
    logic [3:0] chosen;
    chosen = (smallest_edge == edge_index) ? second : smallest;
    return {product ^ own_sign, (chosen == 4'd0) ? 4'd0 : chosen - 4'd1};
  endfunction

  function automatic logic edge_sign_of(input logic [3*GROUPS-1:0] signs, input logic [2:0] group, input int diagonal);
    logic chosen;
    chosen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group == 3'(g)) begin
        chosen = signs[3*g + diagonal];
      end
    end
    return chosen;
  endfunction

  // beat rotation into internal block order
  logic [SLOTS-1:0][CIRCULANT-1:0][LLR_BITS-1:0] beat_block;
  logic [SLOTS-1:0][CIRCULANT-1:0][LLR_BITS-1:0] internal_beat;

  assign beat_block = beat;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      internal_beat[j] = '0;
      for (int m = 0; m < SLOTS; m++) begin
        internal_beat[j] = internal_beat[j] | (beat_block[(j + SLOTS - m) % SLOTS] & {CIRCULANT*LLR_BITS{rotation_select[m]}});
      end
      for (int k = 0; k < CIRCULANT; k++) begin
        channel_sign[j][k] = internal_beat[j][k][3];
        channel_magnitude[j][k] = internal_beat[j][k][2:0];
      end
    end
  end

  // posterior selects
  logic [SLOTS-1:0][CIRCULANT-1:0] slot_decision;
  logic [SLOTS-1:0][CIRCULANT-1:0][3:0] slot_magnitude;
  logic [SLOTS-1:0][CIRCULANT-1:0] slot_count_high;
  logic [SLOTS-1:0][CIRCULANT-1:0] old_decision;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_decision[j] = '0;
      slot_magnitude[j] = '0;
      slot_count_high[j] = '0;
      old_decision[j] = '0;
      beat_decision[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        slot_decision[j] = slot_decision[j] | (decision[SLOTS*g + j] & {CIRCULANT{read_select[j][g]}});
        slot_magnitude[j] = slot_magnitude[j] | (magnitude[SLOTS*g + j] & {4*CIRCULANT{read_select[j][g]}});
        slot_count_high[j] = slot_count_high[j] | (count_high[SLOTS*g + j] & {CIRCULANT{read_select[j][g]}});
        old_decision[j] = old_decision[j] | (decision[SLOTS*g + j] & {CIRCULANT{write_select[j][g]}});
        beat_decision[j] = beat_decision[j] | (decision[SLOTS*g + j] & {CIRCULANT{beat_select[g]}});
      end
    end
  end

  // bit flipping: gather, count, flip
  logic [SLOTS-1:0][DIAGONALS-1:0][CIRCULANT-1:0] unsatisfied;

  for (genvar j = 0; j < SLOTS; j++) begin : g_gather_slot
    for (genvar d = 0; d < DIAGONALS; d++) begin : g_gather_diagonal
      kiosk_rotator #(
        .WIDTH(1),
        .DIAGONAL(d),
        .TO_CHECK(1'b0)
      ) u_gather (
        .data_in(syndrome[(j + d) % ROW_BLOCKS]),
        .group_select(gather_select[j]),
        .data_out(unsatisfied[j][d])
      );
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int k = 0; k < CIRCULANT; k++) begin
        logic a;
        logic b;
        logic c;
        logic unreliable;
        a = unsatisfied[j][0][k];
        b = unsatisfied[j][1][k];
        c = unsatisfied[j][2][k];
        unreliable = slot_magnitude[j][k][2:0] <= 3'd2;
        flip[j][k] = ((a & b) | (b & c) | (a & c)) & (unreliable | (a & b & c));
      end
    end
  end

  // min-sum read: seed on first touch, slot to diagonal, rotate to check order
  logic [SLOTS-1:0][CIRCULANT-1:0][4:0] slot_posterior;
  logic [DIAGONALS-1:0][CIRCULANT-1:0][4:0] stream_bit_order;
  logic [DIAGONALS-1:0][CIRCULANT-1:0][4:0] stream_check_order;
  logic [DIAGONALS-1:0][CIRCULANT-1:0][4:0] old_message;

  // The reseed is applied as each posterior is first read: row 0 is the first to touch
  // slots 0, 2 and 3, and row 1 the first to touch slot 1, whose block row 0 lacks.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic first_touch;
      first_touch = read_first && (read_row == ((j == 1) ? 2'd1 : 2'd0));
      for (int k = 0; k < CIRCULANT; k++) begin
        slot_posterior[j][k][4] = slot_decision[j][k];
        slot_posterior[j][k][3:0] = (first_touch && slot_count_high[j][k]) ? 4'd1 : slot_magnitude[j][k];
      end
    end
    for (int d = 0; d < DIAGONALS; d++) begin
      stream_bit_order[d] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        stream_bit_order[d] = stream_bit_order[d] | (slot_posterior[j] & {5*CIRCULANT{read_stream_slot[d][j]}});
      end
    end
  end

  for (genvar d = 0; d < DIAGONALS; d++) begin : g_read_diagonal
    kiosk_rotator #(
      .WIDTH(5),
      .DIAGONAL(d),
      .TO_CHECK(1'b1)
    ) u_read_rotator (
      .data_in(stream_bit_order[d]),
      .group_select(read_group_select),
      .data_out(stream_check_order[d])
    );
  end

  // old messages; the check state counts as cleared during the first iteration
  always_comb begin
    for (int d = 0; d < DIAGONALS; d++) begin
      for (int i = 0; i < CIRCULANT; i++) begin
        logic [3:0] edge_index;
        edge_index = 4'(3 * read_group + 3'(d));
        old_message[d][i] = read_first ? 5'd0 : message(
          min1[read_row][i],
          min2[read_row][i],
          position[read_row][i],
          sign_product[read_row][i],
          edge_sign_of(edge_sign[read_row][i], read_group, d),
          edge_index
        );
      end
    end
  end

  logic read_clk;
  logic [DIAGONALS-1:0][CIRCULANT-1:0][4:0] posterior_check;
  logic [DIAGONALS-1:0][CIRCULANT-1:0][4:0] old_message_q;

  kiosk_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    posterior_check <= stream_check_order;
    old_message_q <= old_message;
  end

  // variable-to-check values, sorted per check with ties to the lower edge
  logic [DIAGONALS-1:0][CIRCULANT-1:0][4:0] variable_message;
  logic [CIRCULANT-1:0][3:0] group_low;
  logic [CIRCULANT-1:0][3:0] group_second;
  logic [CIRCULANT-1:0][1:0] group_position;
  logic [CIRCULANT-1:0] group_sign;

  always_comb begin
    for (int d = 0; d < DIAGONALS; d++) begin
      for (int i = 0; i < CIRCULANT; i++) begin
        variable_message[d][i] = combine(posterior_check[d][i], old_message_q[d][i], 1'b1);
        edge_sign_next[i][d] = variable_message[d][i][4];
      end
    end
    for (int i = 0; i < CIRCULANT; i++) begin
      logic [3:0] value0;
      logic [3:0] value1;
      logic [3:0] value2;
      logic [3:0] pair_low;
      logic [3:0] pair_high;
      logic [1:0] pair_position;
      value0 = variable_message[0][i][3:0];
      value1 = variable_message[1][i][3:0];
      value2 = variable_message[2][i][3:0];
      if (value1 < value0) begin
        pair_low = value1;
        pair_high = value0;
        pair_position = 2'd1;
      end else begin
        pair_low = value0;
        pair_high = value1;
        pair_position = 2'd0;
      end
      if (value2 < pair_low) begin
        group_low[i] = value2;
        group_second[i] = pair_low;
        group_position[i] = 2'd2;
      end else begin
        group_low[i] = pair_low;
        group_second[i] = (value2 < pair_high) ? value2 : pair_high;
        group_position[i] = pair_position;
      end
      group_sign[i] = variable_message[0][i][4] ^ variable_message[1][i][4] ^ variable_message[2][i][4];
    end
  end

  logic subtract_clk;
  logic [CIRCULANT-1:0][3:0] group_low_q;
  logic [CIRCULANT-1:0][3:0] group_second_q;
  logic [CIRCULANT-1:0][1:0] group_position_q;
  logic [CIRCULANT-1:0] group_sign_q;

  kiosk_clock_gate u_subtract_gate (
    .clk(clk),
    .enable(subtract_enable),
    .test_enable(scan_en),
    .gated_clk(subtract_clk)
  );

  always_ff @(posedge subtract_clk) begin
    group_low_q <= group_low;
    group_second_q <= group_second;
    group_position_q <= group_position;
    group_sign_q <= group_sign;
  end

  // magnitudes kept per group until the write pass
  logic [GROUPS-1:0][DIAGONALS-1:0][CIRCULANT-1:0][3:0] buffer;

  for (genvar g = 0; g < GROUPS; g++) begin : g_buffer
    logic buffer_clk;

    kiosk_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(buffer_enable[g]),
      .test_enable(scan_en),
      .gated_clk(buffer_clk)
    );

    logic [DIAGONALS-1:0][CIRCULANT-1:0][3:0] entry;

    always_ff @(posedge buffer_clk) begin
      for (int d = 0; d < DIAGONALS; d++) begin
        for (int i = 0; i < CIRCULANT; i++) begin
          entry[d][i] <= variable_message[d][i][3:0];
        end
      end
    end

    assign buffer[g] = entry;
  end

  // running minima over the five groups of a layer, earlier groups hold the lower edges
  logic merge_clk;
  logic [CIRCULANT-1:0][3:0] running_min1;
  logic [CIRCULANT-1:0][3:0] running_min2;
  logic [CIRCULANT-1:0][3:0] running_position;
  logic [CIRCULANT-1:0] running_sign;

  always_comb begin
    for (int i = 0; i < CIRCULANT; i++) begin
      logic [3:0] old_low;
      logic [3:0] old_second;
      logic [3:0] old_position;
      logic old_sign;
      logic first_group;

      first_group = merge_group == 3'd0;
      old_low = first_group ? 4'hf : running_min1[i];
      old_second = first_group ? 4'hf : running_min2[i];
      old_position = first_group ? 4'd0 : running_position[i];
      old_sign = first_group ? 1'b0 : running_sign[i];
      if (group_low_q[i] < old_low) begin
        min1_next[i] = group_low_q[i];
        min2_next[i] = (old_low < group_second_q[i]) ? old_low : group_second_q[i];
        position_next[i] = 4'(3 * merge_group + 3'(group_position_q[i]));
      end else begin
        min1_next[i] = old_low;
        min2_next[i] = (old_second < group_low_q[i]) ? old_second : group_low_q[i];
        position_next[i] = old_position;
      end
      sign_product_next[i] = old_sign ^ group_sign_q[i];
    end
  end

  kiosk_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_enable),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    running_min1 <= min1_next;
    running_min2 <= min2_next;
    running_position <= position_next;
    running_sign <= sign_product_next;
  end

  // new messages for the write pass
  logic message_clk;
  logic [DIAGONALS-1:0][CIRCULANT-1:0][4:0] new_message;
  logic [DIAGONALS-1:0][CIRCULANT-1:0] variable_sign;

  kiosk_clock_gate u_message_gate (
    .clk(clk),
    .enable(message_enable),
    .test_enable(scan_en),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk) begin
    for (int d = 0; d < DIAGONALS; d++) begin
      for (int i = 0; i < CIRCULANT; i++) begin
        logic [3:0] edge_index;
        edge_index = 4'(3 * message_group + 3'(d));
        new_message[d][i] <= message(
          min1[message_row][i],
          min2[message_row][i],
          position[message_row][i],
          sign_product[message_row][i],
          edge_sign_of(edge_sign[message_row][i], message_group, d),
          edge_index
        );
        variable_sign[d][i] <= edge_sign_of(edge_sign[message_row][i], message_group, d);
      end
    end
  end

  // posterior update
  logic update_clk;
  logic [DIAGONALS-1:0][CIRCULANT-1:0][4:0] posterior_next;

  kiosk_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_enable),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    for (int d = 0; d < DIAGONALS; d++) begin
      for (int i = 0; i < CIRCULANT; i++) begin
        logic [3:0] buffered;
        buffered = 4'd0;
        for (int g = 0; g < GROUPS; g++) begin
          if (update_group == 3'(g)) begin
            buffered = buffer[g][d][i];
          end
        end
        posterior_next[d][i] <= combine({variable_sign[d][i], buffered}, new_message[d][i], 1'b0);
      end
    end
  end

  // min-sum write: rotate to bit order, diagonal to slot
  logic [DIAGONALS-1:0][CIRCULANT-1:0][4:0] posterior_bit_order;
  logic [SLOTS-1:0][CIRCULANT-1:0][4:0] slot_write;

  for (genvar d = 0; d < DIAGONALS; d++) begin : g_write_diagonal
    kiosk_rotator #(
      .WIDTH(5),
      .DIAGONAL(d),
      .TO_CHECK(1'b0)
    ) u_write_rotator (
      .data_in(posterior_next[d]),
      .group_select(write_group_select),
      .data_out(posterior_bit_order[d])
    );
  end

  // the slot without a block in this row selects no diagonal
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_write[j] = '0;
      for (int d = 0; d < DIAGONALS; d++) begin
        slot_write[j] = slot_write[j] | (posterior_bit_order[d] & {5*CIRCULANT{write_slot_stream[j][d]}});
      end
    end
  end

  // posterior write data
  logic [SLOTS-1:0][CIRCULANT-1:0] change;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int k = 0; k < CIRCULANT; k++) begin
        if (load_mode) begin
          write_sign[j][k] = channel_sign[j][k];
          write_magnitude[j][k] = {1'b0, channel_magnitude[j][k]};
        end else begin
          write_sign[j][k] = slot_write[j][k][4];
          write_magnitude[j][k] = slot_write[j][k][3:0];
        end
        change[j][k] = (load_mode & channel_sign[j][k])
                     | (flip_mode & flip[j][k])
                     | (minsum_mode & (slot_write[j][k][4] ^ old_decision[j][k]));
      end
    end
  end

  // syndrome update from the changed decisions
  logic [SLOTS-1:0][DIAGONALS-1:0][CIRCULANT-1:0] contribution;

  for (genvar j = 0; j < SLOTS; j++) begin : g_scatter_slot
    for (genvar d = 0; d < DIAGONALS; d++) begin : g_scatter_diagonal
      kiosk_rotator #(
        .WIDTH(1),
        .DIAGONAL(d),
        .TO_CHECK(1'b1)
      ) u_scatter (
        .data_in(change[j]),
        .group_select(write_select[j]),
        .data_out(contribution[j][d])
      );
    end
  end

  always_comb begin
    for (int r = 0; r < ROW_BLOCKS; r++) begin
      syndrome_next[r] = load_first ? '0 : syndrome[r];
      for (int j = 0; j < SLOTS; j++) begin
        if ((r - j + ROW_BLOCKS) % ROW_BLOCKS != 3) begin
          syndrome_next[r] = syndrome_next[r] ^ contribution[j][(r - j + ROW_BLOCKS) % ROW_BLOCKS];
        end
      end
    end
  end

endmodule
