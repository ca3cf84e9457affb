module kiosk_llr_store
  import kiosk_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [15:0]          in_tag,
  input  logic                 in_last,

  input  logic                 enter_selection,
  output logic                 pending,
  input  logic                 release_half,
  input  logic                 broadcast_start,

  output logic                 bc_valid,
  output logic [BEAT_BITS-1:0] bc_data,
  output logic [15:0]          read_tag,
  output logic [4*LANES-1:0]   read_signs,
  output logic                 framing_event
);

  localparam int HALVES = 2;
  localparam int BEATS = GROUPS;
  localparam logic [2:0] LAST_BEAT = 3'(BEATS - 1);

  logic       write_half_q;
  logic       read_half_q;
  logic [1:0] full_q;
  logic [1:0] selected_q;
  logic [2:0] beat_q;
  logic       dropping_q;
  logic       ready_q;
  logic       pending_q;
  logic       framing_event_q;

  logic       write_half_next;
  logic       read_half_next;
  logic [1:0] full_next;
  logic [1:0] selected_next;
  logic [2:0] beat_next;
  logic       dropping_next;
  logic       ready_next;
  logic       framing_next;
  logic       take;

  logic [HALVES-1:0][BEATS-1:0][BEAT_BITS-1:0] stored;
  logic [HALVES-1:0][15:0]                     stored_tag;

  // beat 4 waits until the other half is free or its codeword has entered selection
  assign in_ready = ready_q && !reset;
  assign take = in_valid && in_ready;

  always_comb begin
    write_half_next = write_half_q;
    read_half_next = read_half_q;
    full_next = full_q;
    selected_next = selected_q;
    beat_next = beat_q;
    dropping_next = dropping_q;
    framing_next = 1'b0;

    // framing
    if (take) begin
      if (dropping_q) begin
        if (in_last) begin
          dropping_next = 1'b0;
        end
      end else if (beat_q == LAST_BEAT) begin
        beat_next = '0;
        if (in_last) begin
          full_next[write_half_q] = 1'b1;
          write_half_next = !write_half_q;
        end else begin
          dropping_next = 1'b1;
          framing_next = 1'b1;
        end
      end else if (in_last) begin
        beat_next = '0;
        framing_next = 1'b1;
      end else begin
        beat_next = beat_q + 3'd1;
      end
    end

    // read half
    if (enter_selection) begin
      selected_next[read_half_q] = 1'b1;
    end
    if (release_half) begin
      full_next[read_half_q] = 1'b0;
      selected_next[read_half_q] = 1'b0;
      read_half_next = !read_half_q;
    end

    ready_next = !full_next[write_half_next];
    if (beat_next == LAST_BEAT && full_next[!write_half_next] && !selected_next[!write_half_next]) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_half_q <= 1'b0;
      read_half_q <= 1'b0;
      full_q <= '0;
      selected_q <= '0;
      beat_q <= '0;
      dropping_q <= 1'b0;
      ready_q <= 1'b1;
      pending_q <= 1'b0;
      framing_event_q <= 1'b0;
    end else begin
      write_half_q <= write_half_next;
      read_half_q <= read_half_next;
      full_q <= full_next;
      selected_q <= selected_next;
      beat_q <= beat_next;
      dropping_q <= dropping_next;
      ready_q <= ready_next;
      pending_q <= full_next[read_half_next];
      framing_event_q <= framing_next;
    end
  end

  assign framing_event = framing_event_q;
  assign pending = pending_q;

  // beat storage, one clock gate per beat of each half
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic                 enable;
      logic                 gated_clk;
      logic [BEAT_BITS-1:0] data_q;

      assign enable = take && !dropping_q && write_half_q == 1'(h) && beat_q == 3'(b);

      kiosk_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data_q <= in_data;
      end

      assign stored[h][b] = data_q;

      if (b == 0) begin : g_tag
        logic [15:0] tag_q;

        always_ff @(posedge gated_clk) begin
          tag_q <= in_tag;
        end

        assign stored_tag[h] = tag_q;
      end
    end
  end

  // broadcast of the read half
  logic                 broadcasting_q;
  logic [2:0]           broadcast_beat_q;
  logic                 bc_valid_q;
  logic [BEAT_BITS-1:0] bc_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcasting_q <= 1'b0;
      broadcast_beat_q <= '0;
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= broadcasting_q;
      if (broadcast_start) begin
        broadcasting_q <= 1'b1;
        broadcast_beat_q <= '0;
      end else if (broadcasting_q) begin
        if (broadcast_beat_q == LAST_BEAT) begin
          broadcasting_q <= 1'b0;
        end else begin
          broadcast_beat_q <= broadcast_beat_q + 3'd1;
        end
      end
    end
  end

  logic [BEAT_BITS-1:0] broadcast_beat;

  always_comb begin
    broadcast_beat = '0;
    for (int b = 0; b < BEATS; b++) begin
      if (broadcast_beat_q == 3'(b)) begin
        broadcast_beat = broadcast_beat | stored[read_half_q][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    bc_data_q <= broadcast_beat;
  end

  assign bc_valid = bc_valid_q;
  assign bc_data = bc_data_q;

  // channel hard decisions of groups 0..3 for a failed codeword
  for (genvar b = 0; b < BEATS - 1; b++) begin : g_signs
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign read_signs[LANES * b + i] = stored[read_half_q][b][LLR_BITS * i + LLR_BITS - 1];
    end
  end

  assign read_tag = stored_tag[read_half_q];

endmodule
