module kidwelly_sde #(
  parameter int DISPARITY_LEVELS = kidwelly_sde_pkg::DISPARITY_LEVELS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        vid_valid,
  input  logic        vid_frame_start,
  input  logic        vid_line_start,
  input  logic [7:0]  vid_left,
  input  logic [7:0]  vid_right,

  output logic        disp_valid,
  output logic        disp_frame_start,
  output logic        disp_line_start,
  output logic [6:0]  disp_value,
  output logic        disp_occluded,
  output logic [9:0]  disp_column,
  output logic [10:0] disp_row,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int LEVELS = DISPARITY_LEVELS;
  localparam int LEVEL_BITS = $clog2(LEVELS);
  localparam int COST_BITS = kidwelly_sde_pkg::COST_BITS;

  // scan chains are stitched after placement
  assign scan_out = 9'd0;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clock(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  reset_synchronizer u_ring_reset_sync (
    .clock(ring_clk),
    .reset_n_in(ring_rst_n),
    .test_mode(test_mode),
    .reset_n_out(ring_reset_n)
  );

  // settings and status
  logic [5:0] pending_penalty_left;
  logic [5:0] pending_penalty_right;
  logic [5:0] pending_offset;
  logic [9:0] pending_line_length;
  logic [5:0] status_events;

  register_ring #(
    .RING_NODE(kidwelly_sde_pkg::RING_NODE)
  ) u_register_ring (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .status_events(status_events),
    .pending_penalty_left(pending_penalty_left),
    .pending_penalty_right(pending_penalty_right),
    .pending_offset(pending_offset),
    .pending_line_length(pending_line_length)
  );

  // video input
  logic        column_valid;
  logic        column_first;
  logic        column_last;
  logic [9:0]  column_index;
  logic [7:0]  column_left;
  logic [7:0]  column_right;
  logic        line_top;
  logic        line_parity;
  logic [5:0]  active_penalty_left;
  logic [5:0]  active_penalty_right;
  logic [5:0]  active_offset;
  logic [9:0]  active_last_column;
  logic [10:0] row_count;
  logic        handover_valid;
  logic        handover_frame;

  video_input u_video_input (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .vid_valid(vid_valid),
    .vid_frame_start(vid_frame_start),
    .vid_line_start(vid_line_start),
    .vid_left(vid_left),
    .vid_right(vid_right),
    .pending_penalty_left(pending_penalty_left),
    .pending_penalty_right(pending_penalty_right),
    .pending_offset(pending_offset),
    .pending_line_length(pending_line_length),
    .column_valid(column_valid),
    .column_first(column_first),
    .column_last(column_last),
    .column_index(column_index),
    .column_left(column_left),
    .column_right(column_right),
    .line_top(line_top),
    .line_parity(line_parity),
    .active_penalty_left(active_penalty_left),
    .active_penalty_right(active_penalty_right),
    .active_offset(active_offset),
    .active_last_column(active_last_column),
    .row_count(row_count),
    .handover_valid(handover_valid),
    .handover_frame(handover_frame),
    .status_events(status_events)
  );

  // census, the left stream carries the column flags
  logic       census_valid;
  logic       census_first;
  logic       census_last;
  logic       census_parity;
  logic [5:0] census_penalty_left;
  logic [5:0] census_penalty_right;
  logic [7:0] census_left;
  logic [7:0] census_right;

  census #(
    .CARRY_LINE(1'b1)
  ) u_census_left (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_first(column_first),
    .column_last(column_last),
    .column_index(column_index),
    .column_pixel(column_left),
    .line_top(line_top),
    .line_parity(line_parity),
    .line_penalty_left(active_penalty_left),
    .line_penalty_right(active_penalty_right),
    .census_valid(census_valid),
    .census_first(census_first),
    .census_last(census_last),
    .census_parity(census_parity),
    .census_penalty_left(census_penalty_left),
    .census_penalty_right(census_penalty_right),
    .census_value(census_left)
  );

  census #(
    .CARRY_LINE(1'b0)
  ) u_census_right (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_first(column_first),
    .column_last(column_last),
    .column_index(column_index),
    .column_pixel(column_right),
    .line_top(line_top),
    .line_parity(1'b0),
    .line_penalty_left(6'd0),
    .line_penalty_right(6'd0),
    .census_valid(),
    .census_first(),
    .census_last(),
    .census_parity(),
    .census_penalty_left(),
    .census_penalty_right(),
    .census_value(census_right)
  );

  // dynamic-programming row
  logic                  step;
  logic [7:0]            aligned_right_census;
  logic                  aligned_right_real;
  logic                  aligned_right_parity;
  logic [7:0]            aligned_left_census;
  logic                  aligned_left_real;
  logic                  aligned_left_first;
  logic                  aligned_left_last;
  logic                  aligned_left_parity;
  logic [5:0]            aligned_penalty_left;
  logic [5:0]            aligned_penalty_right;

  census_align #(
    .LEVELS(LEVELS)
  ) u_census_align (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .column_valid(census_valid),
    .column_first(census_first),
    .column_last(census_last),
    .column_parity(census_parity),
    .census_left(census_left),
    .census_right(census_right),
    .penalty_left(census_penalty_left),
    .penalty_right(census_penalty_right),
    .step(step),
    .right_census(aligned_right_census),
    .right_real(aligned_right_real),
    .right_parity(aligned_right_parity),
    .left_census(aligned_left_census),
    .left_real(aligned_left_real),
    .left_first(aligned_left_first),
    .left_last(aligned_left_last),
    .left_parity(aligned_left_parity),
    .left_penalty_left(aligned_penalty_left),
    .left_penalty_right(aligned_penalty_right)
  );

  logic                        pointer_valid;
  logic                        pointer_first;
  logic                        pointer_last;
  logic [2*LEVELS-1:0]         pointers;
  logic [COST_BITS*LEVELS-1:0] costs;
  logic                        last_valid;

  acs_array #(
    .LEVELS(LEVELS)
  ) u_acs_array (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .step(step),
    .right_census(aligned_right_census),
    .right_real(aligned_right_real),
    .right_parity(aligned_right_parity),
    .left_census(aligned_left_census),
    .left_real(aligned_left_real),
    .left_first(aligned_left_first),
    .left_last(aligned_left_last),
    .left_parity(aligned_left_parity),
    .left_penalty_left(aligned_penalty_left),
    .left_penalty_right(aligned_penalty_right),
    .pointer_valid(pointer_valid),
    .pointer_first(pointer_first),
    .pointer_last(pointer_last),
    .pointers(pointers),
    .costs(costs)
  );

  logic                  best_valid;
  logic [LEVEL_BITS-1:0] best_level;
  logic [1:0]            best_pointer;

  assign last_valid = pointer_valid && pointer_last;

  level_argmin #(
    .LEVELS(LEVELS)
  ) u_level_argmin (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .last_valid(last_valid),
    .costs(costs),
    .pointers(pointers),
    .best_valid(best_valid),
    .best_level(best_level),
    .best_pointer(best_pointer)
  );

  // pointer store and traceback
  logic                read_start;
  logic [9:0]          read_last_column;
  logic [2*LEVELS-1:0] read_word;

  pointer_store #(
    .LEVELS(LEVELS)
  ) u_pointer_store (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .pointer_valid(pointer_valid),
    .pointer_first(pointer_first),
    .pointers(pointers),
    .read_start(read_start),
    .read_last_column(read_last_column),
    .read_word(read_word)
  );

  traceback #(
    .LEVELS(LEVELS)
  ) u_traceback (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .handover_valid(handover_valid),
    .handover_frame(handover_frame),
    .line_row(row_count),
    .line_offset(active_offset),
    .line_last_column(active_last_column),
    .last_valid(last_valid),
    .best_valid(best_valid),
    .best_level(best_level),
    .best_pointer(best_pointer),
    .read_start(read_start),
    .read_last_column(read_last_column),
    .read_word(read_word),
    .disp_valid(disp_valid),
    .disp_frame_start(disp_frame_start),
    .disp_line_start(disp_line_start),
    .disp_value(disp_value),
    .disp_occluded(disp_occluded),
    .disp_column(disp_column),
    .disp_row(disp_row)
  );

endmodule
