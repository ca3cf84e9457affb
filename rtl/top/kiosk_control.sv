module kiosk_control
  import kiosk_pkg::*;
#(
  parameter int NUM_TILES = 16
) (
  input  logic                                    clk,
  input  logic                                    reset,

  input  logic                                    pending,
  output logic                                    release_half,
  output logic                                    broadcast_start,
  output logic                                    enter_selection,

  input  logic [3:0]                              config_bf_iterations,
  input  logic [2:0]                              config_ms_iterations,

  output command_t [NUM_TILES-1:0]                ctl_cmd,
  output logic [3:0]                              ctl_bf_iterations,
  output logic [2:0]                              ctl_ms_iterations,
  output logic [NUM_TILES-1:0]                    ctl_halt,
  input  logic [NUM_TILES-1:0]                    st_converged,
  input  logic [NUM_TILES-1:0]                    st_done,
  input  logic [NUM_TILES-1:0][WEIGHT_BITS-1:0]   st_weight,
  input  logic [NUM_TILES-1:0][METRIC_BITS-1:0]   st_metric,
  input  logic [NUM_TILES-1:0]                    st_metric_valid,
  output logic                                    decoding,

  input  logic                                    output_free,
  input  logic                                    read_done,
  output logic                                    read_start,
  output logic                                    fail_load,
  output logic [3:0]                              winner,
  output logic [7:0]                              status
);

  // status from the tiles is ignored for this many cycles after a command, which covers the
  // tiles' command and status pin registers
  localparam logic [2:0] STATUS_GUARD = 3'd7;
  localparam logic [2:0] COMPARE_DEPTH = 3'd2;
  localparam int CHOSEN_TILES = 4;
  localparam int PAIRS = NUM_TILES * (NUM_TILES - 1) / 2;
  localparam int KEY_BITS = METRIC_BITS + 1;
  localparam int ENTRY_BITS = KEY_BITS + 4;

  function automatic logic [ENTRY_BITS-1:0] lower_of(
    input logic [ENTRY_BITS-1:0] left,
    input logic [ENTRY_BITS-1:0] right
  );
    if (right[ENTRY_BITS-1:4] < left[ENTRY_BITS-1:4]) begin
      return right;
    end
    return left;
  endfunction

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_BF,
    PHASE_CHOOSE,
    PHASE_MS,
    PHASE_METRIC,
    PHASE_COMPARE,
    PHASE_READ,
    PHASE_DRAIN,
    PHASE_FAIL
  } phase_t;

  phase_t phase_q;
  phase_t phase_next;

  logic [2:0] guard_q;
  logic       guard_clear;

  // tile status registers
  logic                                  done_q;
  logic                                  metric_valid_q;
  logic [NUM_TILES-1:0]                  eligible_q;
  logic [NUM_TILES-1:0][WEIGHT_BITS-1:0] weight_q;
  logic [NUM_TILES-1:0][METRIC_BITS-1:0] metric_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
      metric_valid_q <= 1'b0;
    end else begin
      done_q <= &st_done;
      metric_valid_q <= &st_metric_valid;
    end
  end

  always_ff @(posedge clk) begin
    eligible_q <= st_converged;
    weight_q <= st_weight;
    metric_q <= st_metric;
  end

  assign guard_clear = guard_q == 3'd0;

  // issue conditions
  logic issue_load;
  logic issue_bf;
  logic issue_ms;
  logic issue_metric;
  logic issue_read;
  logic issue_fail;
  logic stop_q;
  logic success_q;
  logic [3:0] winner_q;

  assign issue_load = phase_q == PHASE_IDLE && pending;
  assign issue_bf = phase_q == PHASE_LOAD && guard_clear && done_q;
  assign issue_ms = phase_q == PHASE_CHOOSE;
  assign issue_metric = (phase_q == PHASE_BF || phase_q == PHASE_MS) && stop_q;
  assign issue_read = phase_q == PHASE_READ && success_q && output_free;
  assign issue_fail = phase_q == PHASE_FAIL && output_free;

  // phase sequencer
  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_IDLE: begin
        if (pending) begin
          phase_next = PHASE_LOAD;
        end
      end
      PHASE_LOAD: begin
        if (guard_clear && done_q) begin
          phase_next = PHASE_BF;
        end
      end
      PHASE_BF: begin
        if (stop_q) begin
          phase_next = PHASE_METRIC;
        end else if (guard_clear && done_q) begin
          if (ctl_ms_iterations == 3'd0) begin
            phase_next = PHASE_FAIL;
          end else begin
            phase_next = PHASE_CHOOSE;
          end
        end
      end
      PHASE_CHOOSE: begin
        phase_next = PHASE_MS;
      end
      PHASE_MS: begin
        if (stop_q) begin
          phase_next = PHASE_METRIC;
        end else if (guard_clear && done_q) begin
          phase_next = PHASE_FAIL;
        end
      end
      PHASE_METRIC: begin
        if (guard_clear && metric_valid_q) begin
          phase_next = PHASE_COMPARE;
        end
      end
      PHASE_COMPARE: begin
        if (guard_clear) begin
          phase_next = PHASE_READ;
        end
      end
      PHASE_READ: begin
        if (!success_q) begin
          phase_next = PHASE_FAIL;
        end else if (output_free) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (read_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_FAIL: begin
        if (output_free) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= PHASE_IDLE;
      guard_q <= '0;
    end else begin
      phase_q <= phase_next;
      if (issue_load || issue_bf || issue_ms || issue_metric) begin
        guard_q <= STATUS_GUARD;
      end else if (phase_q == PHASE_METRIC && phase_next == PHASE_COMPARE) begin
        guard_q <= COMPARE_DEPTH;
      end else if (!guard_clear) begin
        guard_q <= guard_q - 3'd1;
      end
    end
  end

  assign release_half = (phase_q == PHASE_DRAIN && read_done) || issue_fail;
  assign broadcast_start = issue_load || issue_metric;
  assign enter_selection = phase_next == PHASE_METRIC || phase_next == PHASE_FAIL;
  assign decoding = phase_q == PHASE_BF || phase_q == PHASE_MS;

  // configuration sampled at the load
  logic [3:0] bf_iterations_q;
  logic [2:0] ms_iterations_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bf_iterations_q <= 4'(MAX_BF_ITERATIONS);
      ms_iterations_q <= 3'(MAX_MS_ITERATIONS);
    end else if (issue_load) begin
      if (config_bf_iterations == 4'd0) begin
        bf_iterations_q <= 4'd1;
      end else if (config_bf_iterations > 4'(MAX_BF_ITERATIONS)) begin
        bf_iterations_q <= 4'(MAX_BF_ITERATIONS);
      end else begin
        bf_iterations_q <= config_bf_iterations;
      end
      if (config_ms_iterations > 3'(MAX_MS_ITERATIONS)) begin
        ms_iterations_q <= 3'(MAX_MS_ITERATIONS);
      end else begin
        ms_iterations_q <= config_ms_iterations;
      end
    end
  end

  assign ctl_bf_iterations = bf_iterations_q;
  assign ctl_ms_iterations = ms_iterations_q;

  // choice of four, lower_q holds weight[u] <= weight[t] for each pair u < t
  logic [PAIRS-1:0]     lower_q;
  logic [NUM_TILES-1:0] chosen;

  always_ff @(posedge clk) begin
    for (int t = 1; t < NUM_TILES; t++) begin
      for (int u = 0; u < t; u++) begin
        lower_q[t * (t - 1) / 2 + u] <= weight_q[u] <= weight_q[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      logic [4:0] rank;
      rank = '0;
      for (int u = 0; u < NUM_TILES; u++) begin
        if (u < t) begin
          rank = rank + 5'(lower_q[t * (t - 1) / 2 + u]);
        end else if (u > t) begin
          rank = rank + 5'(!lower_q[u * (u - 1) / 2 + t]);
        end
      end
      chosen[t] = rank < 5'(CHOSEN_TILES);
    end
  end

  // halt, one register stage from the flags to every tile's halt pin
  logic                 stop_next;
  logic [NUM_TILES-1:0] halt_q;

  assign stop_next = stop_q || (decoding && |st_converged);

  always_ff @(posedge clk) begin
    if (reset || issue_load) begin
      stop_q <= 1'b0;
      halt_q <= '0;
    end else begin
      stop_q <= stop_next;
      for (int t = 0; t < NUM_TILES; t++) begin
        halt_q[t] <= halt_q[t] || stop_next || (issue_ms && !chosen[t]);
      end
    end
  end

  assign ctl_halt = halt_q;

  // tile commands
  command_t [NUM_TILES-1:0] cmd_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        cmd_q[t] <= CMD_NOP;
      end
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        if (issue_load) begin
          cmd_q[t] <= CMD_LOAD;
        end else if (issue_bf) begin
          cmd_q[t] <= CMD_BF;
        end else if (issue_ms && chosen[t]) begin
          cmd_q[t] <= CMD_MS;
        end else if (issue_metric) begin
          cmd_q[t] <= CMD_METRIC;
        end else if (issue_read && winner_q == 4'(t)) begin
          cmd_q[t] <= CMD_READ;
        end else begin
          cmd_q[t] <= CMD_NOP;
        end
      end
    end
  end

  assign ctl_cmd = cmd_q;

  // metric comparison, the lowest {not eligible, metric, index} wins so ties go to the lower index
  logic [MAX_TILES-1:0][ENTRY_BITS-1:0]   entry;
  logic [MAX_TILES/2-1:0][ENTRY_BITS-1:0] level1_q;
  logic [MAX_TILES/4-1:0][ENTRY_BITS-1:0] level2_q;
  logic [MAX_TILES/8-1:0][ENTRY_BITS-1:0] level3_q;
  logic [ENTRY_BITS-1:0]                  best;

  for (genvar t = 0; t < MAX_TILES; t++) begin : g_entry
    if (t < NUM_TILES) begin : g_present
      assign entry[t] = {!eligible_q[t], metric_q[t], 4'(t)};
    end else begin : g_absent
      assign entry[t] = {{KEY_BITS{1'b1}}, 4'(t)};
    end
  end

  // one tree level per cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < MAX_TILES / 2; i++) begin
      level1_q[i] <= lower_of(entry[2 * i], entry[2 * i + 1]);
    end
    for (int i = 0; i < MAX_TILES / 4; i++) begin
      level2_q[i] <= lower_of(level1_q[2 * i], level1_q[2 * i + 1]);
    end
    for (int i = 0; i < MAX_TILES / 8; i++) begin
      level3_q[i] <= lower_of(level2_q[2 * i], level2_q[2 * i + 1]);
    end
  end

  assign best = lower_of(level3_q[0], level3_q[1]);

  // winner and status
  logic ms_ran_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_q <= '0;
      success_q <= 1'b0;
      ms_ran_q <= 1'b0;
    end else begin
      if (issue_load) begin
        winner_q <= '0;
        success_q <= 1'b0;
        ms_ran_q <= 1'b0;
      end else if (phase_q == PHASE_COMPARE && guard_clear) begin
        success_q <= !best[ENTRY_BITS-1];
        if (best[ENTRY_BITS-1]) begin
          winner_q <= '0;
        end else begin
          winner_q <= best[3:0];
        end
      end
      if (issue_ms) begin
        ms_ran_q <= 1'b1;
      end
    end
  end

  assign read_start = issue_read;
  assign fail_load = issue_fail;
  assign winner = winner_q;
  assign status = {winner_q, 2'b00, ms_ran_q, success_q};

endmodule
