module acs_array
  import kidwelly_sde_pkg::*;
#(
  parameter int LEVELS = DISPARITY_LEVELS
) (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic scan_en,
  input  logic step,
  input  logic [7:0] right_census,
  input  logic right_real,
  input  logic right_parity,
  input  logic [7:0] left_census,
  input  logic left_real,
  input  logic left_first,
  input  logic left_last,
  input  logic left_parity,
  input  logic [5:0] left_penalty_left,
  input  logic [5:0] left_penalty_right,
  output logic pointer_valid,
  output logic pointer_first,
  output logic pointer_last,
  output logic [2*LEVELS-1:0] pointers,
  output logic [14*LEVELS-1:0] costs
);

  localparam int GROUPS = (LEVELS + 7) / 8;

  // column flags beside the group copies of the left census
  logic stage_real;
  logic stage_first;
  logic stage_last;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage_real <= 1'b0;
    end else if (step) begin
      stage_real <= left_real;
    end
  end

  always_ff @(posedge core_clk) begin
    if (step) begin
      stage_first <= left_first;
      stage_last <= left_last;
    end
  end

  // column flags beside the hamming costs
  logic cost_step;
  logic column_real;
  logic column_first;
  logic column_last;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cost_step <= 1'b0;
      column_real <= 1'b0;
    end else begin
      cost_step <= step;
      if (step) begin
        column_real <= stage_real;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (step) begin
      column_first <= stage_first;
      column_last <= stage_last;
    end
  end

  // column flags beside the path costs
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pointer_valid <= 1'b0;
      pointer_first <= 1'b0;
      pointer_last <= 1'b0;
    end else begin
      pointer_valid <= cost_step & column_real;
      pointer_first <= cost_step & column_real & column_first;
      pointer_last <= cost_step & column_real & column_last;
    end
  end

  // clock gates and loop operands of each group of eight lanes
  // the recursion runs in the cycle after each step, and no step follows the last column of a line,
  // so each group has a second gate opened by the step of the cycle before
  logic [GROUPS-1:0] shift_clock;
  logic [GROUPS-1:0] cost_clock;
  logic [GROUPS-1:0][7:0] stage_census;
  logic [GROUPS-1:0] stage_parity;
  logic [GROUPS-1:0] stage_group_first;
  logic [GROUPS-1:0][5:0] stage_penalty_left;
  logic [GROUPS-1:0][5:0] stage_penalty_right;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0][5:0] group_penalty_left;
  logic [GROUPS-1:0][5:0] group_penalty_right;
  logic [GROUPS-1:0][6:0] group_penalty_difference;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    clock_gate u_shift_gate (
      .clock(core_clk),
      .enable(step),
      .scan_enable(scan_en),
      .gated_clock(shift_clock[group])
    );

    clock_gate u_cost_gate (
      .clock(core_clk),
      .enable(cost_step),
      .scan_enable(scan_en),
      .gated_clock(cost_clock[group])
    );

    // last left delay step, one copy per group
    always_ff @(posedge shift_clock[group]) begin
      stage_census[group] <= left_census;
      stage_parity[group] <= left_parity;
      stage_group_first[group] <= left_first;
      stage_penalty_left[group] <= left_penalty_left;
      stage_penalty_right[group] <= left_penalty_right;
    end

    always_ff @(posedge shift_clock[group]) begin
      group_first[group] <= stage_group_first[group];
      group_penalty_left[group] <= stage_penalty_left[group];
      group_penalty_right[group] <= stage_penalty_right[group];
      group_penalty_difference[group] <= 7'(stage_penalty_right[group]) - 7'(stage_penalty_left[group]);
    end
  end

  // lanes
  logic [LEVELS-1:0][7:0] lane_census;
  logic [LEVELS-1:0] lane_real;
  logic [LEVELS-1:0] lane_parity;
  logic [LEVELS-1:0] lane_current;
  logic [LEVELS-1:0][COST_BITS-1:0] lane_cost;
  logic [LEVELS-1:0][1:0] lane_pointer;

  for (genvar level = 0; level < LEVELS; level++) begin : g_lane
    logic [7:0] census_in;
    logic real_in;
    logic parity_in;
    logic current_in;
    logic [COST_BITS-1:0] lower_cost;
    logic [COST_BITS-1:0] upper_cost;

    if (level == 0) begin : g_first
      assign census_in = right_census;
      assign real_in = right_real;
      assign parity_in = right_parity;
      assign current_in = 1'b1;
      assign lower_cost = '0;
    end else begin : g_next
      assign census_in = lane_census[level-1];
      assign real_in = lane_real[level-1];
      assign parity_in = lane_parity[level-1];
      assign current_in = lane_current[level-1];
      assign lower_cost = lane_cost[level-1];
    end

    if (level == LEVELS - 1) begin : g_last
      assign upper_cost = '0;
    end else begin : g_below_last
      assign upper_cost = lane_cost[level+1];
    end

    acs_lane #(
      .HAS_LOWER(level > 0),
      .HAS_UPPER(level < LEVELS - 1),
      .UPPER_HALF(level > LEVELS / 2)
    ) u_lane (
      .shift_clock(shift_clock[level/8]),
      .cost_clock(cost_clock[level/8]),
      .left_census(stage_census[level/8]),
      .left_parity(stage_parity[level/8]),
      .left_first(stage_group_first[level/8]),
      .penalty_left(stage_penalty_left[level/8]),
      .penalty_right(stage_penalty_right[level/8]),
      .right_census_in(census_in),
      .right_real_in(real_in),
      .right_parity_in(parity_in),
      .right_current_in(current_in),
      .right_census(lane_census[level]),
      .right_real(lane_real[level]),
      .right_parity(lane_parity[level]),
      .right_current(lane_current[level]),
      .first(group_first[level/8]),
      .loop_penalty_left(group_penalty_left[level/8]),
      .loop_penalty_right(group_penalty_right[level/8]),
      .loop_penalty_difference(group_penalty_difference[level/8]),
      .lower_cost(lower_cost),
      .upper_cost(upper_cost),
      .cost(lane_cost[level]),
      .pointer(lane_pointer[level])
    );

    assign costs[14*level+:14] = lane_cost[level];
    assign pointers[2*level+:2] = lane_pointer[level];
  end

endmodule
