module kiosk_tile_control
  import kiosk_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic halt,

  // pin registers
  input  command_t command,
  input  logic [3:0] bf_iterations,
  input  logic [2:0] ms_iterations,
  input  logic [3:0] tile_id,
  input  logic beat_valid,
  input  logic syndrome_zero,

  // phase
  output logic load_mode,
  output logic flip_mode,
  output logic minsum_mode,
  output logic load_first,
  output logic busy,
  output logic [BLOCKS_PER_GROUP-1:0] rotation_select,

  // one-hot group per lane slot
  output logic [BLOCKS_PER_GROUP-1:0][GROUPS-1:0] gather_select,
  output logic [BLOCKS_PER_GROUP-1:0][GROUPS-1:0] read_select,
  output logic [BLOCKS_PER_GROUP-1:0][GROUPS-1:0] write_select,

  // min-sum stage positions
  output logic [2:0] read_group,
  output logic [1:0] read_row,
  output logic read_first,
  output logic [GROUPS-1:0] read_group_select,
  output logic [2:0][BLOCKS_PER_GROUP-1:0] read_stream_slot,
  output logic [2:0] merge_group,
  output logic [2:0] message_group,
  output logic [1:0] message_row,
  output logic [2:0] update_group,
  output logic [GROUPS-1:0] write_group_select,
  output logic [BLOCKS_PER_GROUP-1:0][2:0] write_slot_stream,

  // register file and pipeline enables
  output logic [COLUMN_BLOCKS-1:0] decision_enable,
  output logic [COLUMN_BLOCKS-1:0] magnitude_enable,
  output logic [COLUMN_BLOCKS-1:0] count_enable,
  output logic syndrome_enable,
  output logic [ROW_BLOCKS-1:0] minimum_enable,
  output logic [ROW_BLOCKS-1:0][GROUPS-1:0] edge_sign_enable,
  output logic [GROUPS-1:0] buffer_enable,
  output logic read_enable,
  output logic subtract_enable,
  output logic merge_enable,
  output logic message_enable,
  output logic update_enable,

  // metric and read-out
  output logic [GROUPS-1:0] beat_select,
  output logic metric_start,
  output logic metric_beat,
  output logic metric_last,
  output logic read_out
);

  localparam int SLOTS = BLOCKS_PER_GROUP;
  localparam int STAGES = MS_WRITE_DELAY + 1;
  localparam int READ_STAGE = 1;
  localparam int SUBTRACT_STAGE = 2;
  localparam int MERGE_STAGE = 3;
  localparam int MESSAGE_STAGE = MS_WRITE_DELAY - 1;
  localparam int UPDATE_STAGE = MS_WRITE_DELAY;
  localparam int WRITE_STAGE = MS_WRITE_DELAY + 1;

  function automatic logic [GROUPS-1:0] next_group(input logic [GROUPS-1:0] group);
    return {group[GROUPS-2:0], group[GROUPS-1]};
  endfunction

  // groups of the first step: the four blocks from the start block on, one per slot
  function automatic logic [SLOTS-1:0][GROUPS-1:0] start_groups(input logic [4:0] start);
    logic [SLOTS-1:0][GROUPS-1:0] groups;
    logic [4:0] block;
    groups = '0;
    for (int j = 0; j < SLOTS; j++) begin
      block = start + 5'(2'(2'(j) - start[1:0]));
      if (block >= 5'(COLUMN_BLOCKS)) begin
        block = block - 5'(COLUMN_BLOCKS);
      end
      groups[j][block[4:2]] = 1'b1;
    end
    return groups;
  endfunction

  // tile constants, refreshed every cycle from the tile index
  logic [SLOTS-1:0][GROUPS-1:0] start_select;

  always_ff @(posedge clk) begin
    rotation_select <= SLOTS'(1) << kiosk_code_pkg::tile_rotation(tile_id);
    start_select <= start_groups(kiosk_code_pkg::tile_start(tile_id));
  end

  // sequencer clock, stopped by the halt register
  logic sequencer_clk;

  kiosk_clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(!halt || rst),
    .test_enable(scan_en),
    .gated_clk(sequencer_clk)
  );

  logic start_load;
  logic start_flip;
  logic start_minsum;
  logic decoding_command;

  assign start_load = command == CMD_LOAD;
  assign start_flip = command == CMD_BF;
  assign start_minsum = command == CMD_MS;
  assign decoding_command = start_load || start_flip || start_minsum;

  // effective iteration counts
  logic [5:0] flip_steps;
  logic [2:0] minsum_iterations;

  always_comb begin
    if (bf_iterations == 4'd0) begin
      flip_steps = 6'd5;
    end else if (bf_iterations > 4'(MAX_BF_ITERATIONS)) begin
      flip_steps = 6'(5 * MAX_BF_ITERATIONS);
    end else begin
      flip_steps = 6'd5 * {2'd0, bf_iterations};
    end
    minsum_iterations = (ms_iterations > 3'(MAX_MS_ITERATIONS)) ? 3'(MAX_MS_ITERATIONS) : ms_iterations;
  end

  // min-sum issue: one token per group read, five in each twelve-cycle layer
  logic issue_active;
  logic [3:0] issue_phase;
  logic [3:0] issue_layer;
  logic [1:0] last_iteration;
  logic issue_valid;
  logic [2:0] issue_group;
  logic [1:0] issue_row;
  logic issue_first;

  assign issue_valid = minsum_mode && issue_active && issue_phase <= 4'd4;
  assign issue_group = issue_phase[2:0];
  assign issue_row = issue_layer[1:0];
  assign issue_first = issue_layer < 4'(ROW_BLOCKS);

  // stage s holds the token issued s cycles earlier
  logic [STAGES:1] stage_valid;
  logic [STAGES:1][2:0] stage_group;
  logic [STAGES:1][1:0] stage_row;
  logic stage_first;

  // next group selects
  logic [5:0] steps_left;
  logic [SLOTS-1:0][GROUPS-1:0] read_select_next;
  logic [SLOTS-1:0][GROUPS-1:0] write_select_next;

  always_comb begin
    read_select_next = '0;
    write_select_next = '0;
    if (start_load) begin
      write_select_next = {SLOTS{GROUPS'(1)}};
    end else if (start_flip) begin
      read_select_next = start_select;
      write_select_next = start_select;
    end else if (load_mode) begin
      write_select_next = write_select;
      if (beat_valid) begin
        for (int j = 0; j < SLOTS; j++) begin
          write_select_next[j] = write_select[j][GROUPS-1] ? '0 : next_group(write_select[j]);
        end
      end
    end else if (flip_mode) begin
      if (steps_left != 6'd1) begin
        for (int j = 0; j < SLOTS; j++) begin
          read_select_next[j] = next_group(read_select[j]);
          write_select_next[j] = next_group(write_select[j]);
        end
      end
    end else if (minsum_mode) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (issue_valid) begin
          read_select_next[j] = GROUPS'(1) << issue_group;
        end
        // the slot without a block in this row is left unwritten
        if (stage_valid[WRITE_STAGE-1] && 2'(stage_row[WRITE_STAGE-1] - 2'(j)) != 2'd3) begin
          write_select_next[j] = GROUPS'(1) << stage_group[WRITE_STAGE-1];
        end
      end
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      load_mode <= 1'b0;
      flip_mode <= 1'b0;
      minsum_mode <= 1'b0;
      load_first <= 1'b0;
      issue_active <= 1'b0;
      stage_valid <= '0;
      gather_select <= '0;
      read_select <= '0;
      write_select <= '0;
    end else begin
      // the gather keeps its own copy of the bit-flipping groups to halve the load on them
      gather_select <= (flip_mode || start_flip) ? read_select_next : '0;
      read_select <= read_select_next;
      write_select <= write_select_next;
      stage_valid <= {stage_valid[STAGES-1:1], issue_valid};
      if (decoding_command) begin
        load_mode <= start_load;
        flip_mode <= start_flip;
        minsum_mode <= start_minsum && minsum_iterations != 3'd0;
        load_first <= start_load;
        issue_active <= start_minsum && minsum_iterations != 3'd0;
        stage_valid <= '0;
      end else begin
        if (load_mode && beat_valid) begin
          load_first <= 1'b0;
          if (write_select[0][GROUPS-1]) begin
            load_mode <= 1'b0;
          end
        end
        if (flip_mode && steps_left == 6'd1) begin
          flip_mode <= 1'b0;
        end
        if (issue_active && issue_phase == 4'd4 && issue_layer == {last_iteration, 2'd3}) begin
          issue_active <= 1'b0;
        end
        if (minsum_mode && !issue_active && stage_valid[WRITE_STAGE] && stage_group[WRITE_STAGE] == 3'd4) begin
          minsum_mode <= 1'b0;
        end
      end
    end
  end

  // counters and stage positions need no reset
  always_ff @(posedge sequencer_clk) begin
    if (start_flip) begin
      steps_left <= flip_steps;
    end else if (flip_mode) begin
      steps_left <= steps_left - 6'd1;
    end
    if (start_minsum) begin
      issue_phase <= 4'd0;
      issue_layer <= 4'd0;
      last_iteration <= 2'(minsum_iterations - 3'd1);
    end else if (issue_active) begin
      if (issue_phase == 4'(MS_LAYER_CYCLES - 1)) begin
        issue_phase <= 4'd0;
        issue_layer <= issue_layer + 4'd1;
      end else begin
        issue_phase <= issue_phase + 4'd1;
      end
    end
    stage_group <= {stage_group[STAGES-1:1], issue_group};
    stage_row <= {stage_row[STAGES-1:1], issue_row};
    stage_first <= issue_first;
  end

  // Decoded copies of the read and write stage positions drive the wide rotators and slot
  // muxes directly, so no binary decode sits on those paths.
  always_ff @(posedge sequencer_clk) begin
    read_group_select <= GROUPS'(1) << issue_group;
    write_group_select <= GROUPS'(1) << stage_group[WRITE_STAGE-1];
    for (int d = 0; d < 3; d++) begin
      read_stream_slot[d] <= SLOTS'(1) << 2'(issue_row - 2'(d));
    end
    for (int j = 0; j < SLOTS; j++) begin
      write_slot_stream[j] <= 3'd0;
      for (int d = 0; d < 3; d++) begin
        if (2'(stage_row[WRITE_STAGE-1] - 2'(j)) == 2'(d)) begin
          write_slot_stream[j][d] <= 1'b1;
        end
      end
    end
  end

  assign busy = load_mode || flip_mode || minsum_mode;

  assign read_group = stage_group[READ_STAGE];
  assign read_row = stage_row[READ_STAGE];
  assign read_first = stage_first;
  assign merge_group = stage_group[MERGE_STAGE];
  assign message_group = stage_group[MESSAGE_STAGE];
  assign message_row = stage_row[MESSAGE_STAGE];
  assign update_group = stage_group[UPDATE_STAGE];

  // clock enables; the halt register reaches every decoding gate without another register
  logic running;
  logic beat_write;
  logic flip_write;
  logic minsum_write;

  // a converged tile stops its own writes at once, before the halt arrives
  assign running = !halt;
  assign beat_write = load_mode && beat_valid;
  assign flip_write = flip_mode && !syndrome_zero;
  assign minsum_write = minsum_mode && !syndrome_zero;

  always_comb begin
    for (int c = 0; c < COLUMN_BLOCKS; c++) begin
      logic selected;
      selected = write_select[c % SLOTS][c / SLOTS];
      decision_enable[c] = running && selected && (beat_write || flip_write || minsum_write);
      magnitude_enable[c] = running && selected && (beat_write || minsum_write);
      count_enable[c] = running && selected && (beat_write || flip_write);
    end
    syndrome_enable = rst || (running && (beat_write || flip_write || (minsum_write && stage_valid[WRITE_STAGE])));
    for (int r = 0; r < ROW_BLOCKS; r++) begin
      minimum_enable[r] = running && stage_valid[MERGE_STAGE] && stage_group[MERGE_STAGE] == 3'd4 && stage_row[MERGE_STAGE] == 2'(r);
      for (int g = 0; g < GROUPS; g++) begin
        edge_sign_enable[r][g] = running && stage_valid[SUBTRACT_STAGE] && stage_row[SUBTRACT_STAGE] == 2'(r) && stage_group[SUBTRACT_STAGE] == 3'(g);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      buffer_enable[g] = running && stage_valid[SUBTRACT_STAGE] && stage_group[SUBTRACT_STAGE] == 3'(g);
    end
    read_enable = running && stage_valid[READ_STAGE];
    subtract_enable = running && stage_valid[SUBTRACT_STAGE];
    merge_enable = running && stage_valid[MERGE_STAGE];
    message_enable = running && stage_valid[MESSAGE_STAGE];
    update_enable = running && stage_valid[UPDATE_STAGE];
  end

  // metric and read-out sequencing, which keep running while halted
  logic metric_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_busy <= 1'b0;
      read_out <= 1'b0;
      beat_select <= '0;
    end else if (command == CMD_METRIC) begin
      metric_busy <= 1'b1;
      read_out <= 1'b0;
      beat_select <= GROUPS'(1);
    end else if (command == CMD_READ) begin
      metric_busy <= 1'b0;
      read_out <= 1'b1;
      beat_select <= GROUPS'(1);
    end else if (metric_busy && beat_valid) begin
      if (beat_select[GROUPS-1]) begin
        metric_busy <= 1'b0;
        beat_select <= '0;
      end else begin
        beat_select <= next_group(beat_select);
      end
    end else if (read_out) begin
      if (beat_select[GROUPS-2]) begin
        read_out <= 1'b0;
        beat_select <= '0;
      end else begin
        beat_select <= next_group(beat_select);
      end
    end
  end

  assign metric_start = command == CMD_METRIC;
  assign metric_beat = metric_busy && beat_valid;
  assign metric_last = metric_beat && beat_select[GROUPS-1];

endmodule
