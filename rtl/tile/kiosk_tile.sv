module kiosk_tile
  import kiosk_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [3:0] tile_id,

  // broadcast and commands
  input  logic bc_valid,
  input  logic [BEAT_BITS-1:0] bc_data,
  input  logic [2:0] ctl_cmd,
  input  logic [3:0] ctl_bf_iterations,
  input  logic [2:0] ctl_ms_iterations,
  input  logic ctl_halt,

  // status
  output logic st_converged,
  output logic st_done,
  output logic [WEIGHT_BITS-1:0] st_weight,
  output logic [METRIC_BITS-1:0] st_metric,
  output logic st_metric_valid,

  // read-out
  output logic rd_valid,
  output logic [LANES-1:0] rd_data,

  // scan
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // input pin registers
  logic rst_q;
  logic [3:0] tile_id_q;
  logic bc_valid_q;
  logic [BEAT_BITS-1:0] bc_data_q;
  command_t command_q;
  logic [3:0] bf_iterations_q;
  logic [2:0] ms_iterations_q;
  logic halt_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    tile_id_q <= tile_id;
    bc_valid_q <= bc_valid;
    bc_data_q <= bc_data;
    command_q <= command_t'(ctl_cmd);
    bf_iterations_q <= ctl_bf_iterations;
    ms_iterations_q <= ctl_ms_iterations;
    halt_q <= ctl_halt;
  end

  // control
  logic syndrome_zero;
  logic load_mode;
  logic flip_mode;
  logic minsum_mode;
  logic load_first;
  logic busy;
  logic [BLOCKS_PER_GROUP-1:0] rotation_select;
  logic [BLOCKS_PER_GROUP-1:0][GROUPS-1:0] gather_select;
  logic [BLOCKS_PER_GROUP-1:0][GROUPS-1:0] read_select;
  logic [BLOCKS_PER_GROUP-1:0][GROUPS-1:0] write_select;
  logic [2:0] read_group;
  logic [1:0] read_row;
  logic read_first;
  logic [GROUPS-1:0] read_group_select;
  logic [2:0][BLOCKS_PER_GROUP-1:0] read_stream_slot;
  logic [2:0] merge_group;
  logic [2:0] message_group;
  logic [1:0] message_row;
  logic [2:0] update_group;
  logic [GROUPS-1:0] write_group_select;
  logic [BLOCKS_PER_GROUP-1:0][2:0] write_slot_stream;
  logic [COLUMN_BLOCKS-1:0] decision_enable;
  logic [COLUMN_BLOCKS-1:0] magnitude_enable;
  logic [COLUMN_BLOCKS-1:0] count_enable;
  logic syndrome_enable;
  logic [ROW_BLOCKS-1:0] minimum_enable;
  logic [ROW_BLOCKS-1:0][GROUPS-1:0] edge_sign_enable;
  logic [GROUPS-1:0] buffer_enable;
  logic read_enable;
  logic subtract_enable;
  logic merge_enable;
  logic message_enable;
  logic update_enable;
  logic [GROUPS-1:0] beat_select;
  logic metric_start;
  logic metric_beat;
  logic metric_last;
  logic read_out;

  kiosk_tile_control u_control (
    .clk(clk),
    .rst(rst_q),
    .scan_en(scan_en),
    .halt(halt_q),
    .command(command_q),
    .bf_iterations(bf_iterations_q),
    .ms_iterations(ms_iterations_q),
    .tile_id(tile_id_q),
    .beat_valid(bc_valid_q),
    .syndrome_zero(syndrome_zero),
    .load_mode(load_mode),
    .flip_mode(flip_mode),
    .minsum_mode(minsum_mode),
    .load_first(load_first),
    .busy(busy),
    .rotation_select(rotation_select),
    .gather_select(gather_select),
    .read_select(read_select),
    .write_select(write_select),
    .read_group(read_group),
    .read_row(read_row),
    .read_first(read_first),
    .read_group_select(read_group_select),
    .read_stream_slot(read_stream_slot),
    .merge_group(merge_group),
    .message_group(message_group),
    .message_row(message_row),
    .update_group(update_group),
    .write_group_select(write_group_select),
    .write_slot_stream(write_slot_stream),
    .decision_enable(decision_enable),
    .magnitude_enable(magnitude_enable),
    .count_enable(count_enable),
    .syndrome_enable(syndrome_enable),
    .minimum_enable(minimum_enable),
    .edge_sign_enable(edge_sign_enable),
    .buffer_enable(buffer_enable),
    .read_enable(read_enable),
    .subtract_enable(subtract_enable),
    .merge_enable(merge_enable),
    .message_enable(message_enable),
    .update_enable(update_enable),
    .beat_select(beat_select),
    .metric_start(metric_start),
    .metric_beat(metric_beat),
    .metric_last(metric_last),
    .read_out(read_out)
  );

  // posterior file
  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] flip;
  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] write_sign;
  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0][3:0] write_magnitude;
  logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0] decision;
  logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0][3:0] magnitude;
  logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0][1:0] flip_count;
  logic [COLUMN_BLOCKS-1:0][CIRCULANT-1:0] count_high;

  kiosk_posterior_rf u_posterior (
    .clk(clk),
    .scan_en(scan_en),
    .decision_enable(decision_enable),
    .magnitude_enable(magnitude_enable),
    .count_enable(count_enable),
    .flip_mode(flip_mode),
    .count_clear(load_mode),
    .flip(flip),
    .write_sign(write_sign),
    .write_magnitude(write_magnitude),
    .decision(decision),
    .magnitude(magnitude),
    .flip_count(flip_count)
  );

  always_comb begin
    for (int c = 0; c < COLUMN_BLOCKS; c++) begin
      for (int k = 0; k < CIRCULANT; k++) begin
        count_high[c][k] = flip_count[c][k][1];
      end
    end
  end

  // check file
  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0] syndrome;
  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0] syndrome_next;
  logic [CIRCULANT-1:0][3:0] min1_next;
  logic [CIRCULANT-1:0][3:0] min2_next;
  logic [CIRCULANT-1:0][3:0] position_next;
  logic [CIRCULANT-1:0] sign_product_next;
  logic [CIRCULANT-1:0][2:0] edge_sign_next;
  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3:0] min1;
  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3:0] min2;
  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3:0] position;
  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0] sign_product;
  logic [ROW_BLOCKS-1:0][CIRCULANT-1:0][3*GROUPS-1:0] edge_sign;

  kiosk_check_rf u_check (
    .clk(clk),
    .rst(rst_q),
    .scan_en(scan_en),
    .syndrome_enable(syndrome_enable),
    .syndrome_next(syndrome_next),
    .syndrome(syndrome),
    .minimum_enable(minimum_enable),
    .min1_next(min1_next),
    .min2_next(min2_next),
    .position_next(position_next),
    .sign_product_next(sign_product_next),
    .min1(min1),
    .min2(min2),
    .position(position),
    .sign_product(sign_product),
    .edge_sign_enable(edge_sign_enable),
    .edge_sign_next(edge_sign_next),
    .edge_sign(edge_sign)
  );

  assign syndrome_zero = syndrome == '0;

  // datapath
  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] channel_sign;
  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0][2:0] channel_magnitude;
  logic [BLOCKS_PER_GROUP-1:0][CIRCULANT-1:0] beat_decision;

  kiosk_datapath u_datapath (
    .clk(clk),
    .scan_en(scan_en),
    .beat(bc_data_q),
    .rotation_select(rotation_select),
    .load_mode(load_mode),
    .flip_mode(flip_mode),
    .minsum_mode(minsum_mode),
    .load_first(load_first),
    .gather_select(gather_select),
    .read_select(read_select),
    .write_select(write_select),
    .beat_select(beat_select),
    .read_group(read_group),
    .read_row(read_row),
    .read_first(read_first),
    .read_group_select(read_group_select),
    .read_stream_slot(read_stream_slot),
    .merge_group(merge_group),
    .message_group(message_group),
    .message_row(message_row),
    .update_group(update_group),
    .write_group_select(write_group_select),
    .write_slot_stream(write_slot_stream),
    .read_enable(read_enable),
    .subtract_enable(subtract_enable),
    .merge_enable(merge_enable),
    .message_enable(message_enable),
    .update_enable(update_enable),
    .buffer_enable(buffer_enable),
    .decision(decision),
    .magnitude(magnitude),
    .count_high(count_high),
    .flip(flip),
    .write_sign(write_sign),
    .write_magnitude(write_magnitude),
    .syndrome(syndrome),
    .min1(min1),
    .min2(min2),
    .position(position),
    .sign_product(sign_product),
    .edge_sign(edge_sign),
    .syndrome_next(syndrome_next),
    .min1_next(min1_next),
    .min2_next(min2_next),
    .position_next(position_next),
    .sign_product_next(sign_product_next),
    .edge_sign_next(edge_sign_next),
    .channel_sign(channel_sign),
    .channel_magnitude(channel_magnitude),
    .beat_decision(beat_decision)
  );

  // metric
  logic [METRIC_BITS-1:0] metric;
  logic metric_valid;

  kiosk_metric u_metric (
    .clk(clk),
    .rst(rst_q),
    .start(metric_start),
    .beat(metric_beat),
    .last(metric_last),
    .channel_sign(channel_sign),
    .channel_magnitude(channel_magnitude),
    .decision(beat_decision),
    .metric(metric),
    .valid(metric_valid)
  );

  // syndrome weight
  logic [WEIGHT_BITS-1:0] weight;

  always_comb begin
    weight = '0;
    for (int n = 0; n < CHECKS; n++) begin
      weight = weight + WEIGHT_BITS'(syndrome[n / CIRCULANT][n % CIRCULANT]);
    end
  end

  // output pin registers
  always_ff @(posedge clk) begin
    st_converged <= syndrome_zero;
    st_done <= !busy;
    st_weight <= weight;
    st_metric <= metric;
    st_metric_valid <= metric_valid && !metric_start;
    rd_valid <= read_out;
    rd_data <= read_out ? beat_decision : '0;
  end

  // no decoding state may change at the edge after the halt register is seen high
  // the reset overrides the halt, so a cycle with the reset register high starts no check
  property halt_freezes_decoding;
    @(posedge clk) disable iff (rst_q)
    halt_q && !rst_q |=> $stable({
      decision,
      magnitude,
      flip_count,
      syndrome,
      min1,
      min2,
      position,
      sign_product,
      edge_sign,
      load_mode,
      flip_mode,
      minsum_mode,
      gather_select,
      read_select,
      write_select,
      u_control.steps_left,
      u_control.issue_active,
      u_control.issue_phase,
      u_control.issue_layer,
      u_control.stage_valid
    });
  endproperty

  assert property (halt_freezes_decoding);

endmodule
