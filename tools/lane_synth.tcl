# arguments: output folder, goal (balanced or speed), period in ns
lassign $argv out_dir goal period
file mkdir $out_dir
set_thread_count 4

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty -dont_use {*probe* *lpflow*} $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef $kit/lef/sky130_fd_sc_hd.lef

# a middle lane with both neighbours, every input behind a register
set wrapper [open $out_dir/lane_timing.sv w]
puts $wrapper {module lane_timing
  import kidwelly_sde_pkg::*;
(
  input  logic clock,
  input  logic [7:0] left_census,
  input  logic left_parity,
  input  logic left_first,
  input  logic [5:0] penalty_left,
  input  logic [5:0] penalty_right,
  input  logic [7:0] right_census_in,
  input  logic right_real_in,
  input  logic right_parity_in,
  input  logic right_current_in,
  input  logic first,
  input  logic [5:0] loop_penalty_left,
  input  logic [5:0] loop_penalty_right,
  input  logic [6:0] loop_penalty_difference,
  input  logic [COST_BITS-1:0] lower_cost,
  input  logic [COST_BITS-1:0] upper_cost,
  output logic [7:0] right_census,
  output logic right_real,
  output logic right_parity,
  output logic right_current,
  output logic [COST_BITS-1:0] cost,
  output logic [1:0] pointer
);

  logic [7:0] left_census_q;
  logic left_parity_q;
  logic left_first_q;
  logic [5:0] penalty_left_q;
  logic [5:0] penalty_right_q;
  logic [7:0] right_census_q;
  logic right_real_q;
  logic right_parity_q;
  logic right_current_q;
  logic first_q;
  logic [5:0] loop_penalty_left_q;
  logic [5:0] loop_penalty_right_q;
  logic [6:0] loop_penalty_difference_q;
  logic [COST_BITS-1:0] lower_cost_q;
  logic [COST_BITS-1:0] upper_cost_q;

  always_ff @(posedge clock) begin
    left_census_q <= left_census;
    left_parity_q <= left_parity;
    left_first_q <= left_first;
    penalty_left_q <= penalty_left;
    penalty_right_q <= penalty_right;
    right_census_q <= right_census_in;
    right_real_q <= right_real_in;
    right_parity_q <= right_parity_in;
    right_current_q <= right_current_in;
    first_q <= first;
    loop_penalty_left_q <= loop_penalty_left;
    loop_penalty_right_q <= loop_penalty_right;
    loop_penalty_difference_q <= loop_penalty_difference;
    lower_cost_q <= lower_cost;
    upper_cost_q <= upper_cost;
  end

  acs_lane #(
    .HAS_LOWER(1'b1),
    .HAS_UPPER(1'b1),
    .UPPER_HALF(1'b1)
  ) u_lane (
    .shift_clock(clock),
    .cost_clock(clock),
    .left_census(left_census_q),
    .left_parity(left_parity_q),
    .left_first(left_first_q),
    .penalty_left(penalty_left_q),
    .penalty_right(penalty_right_q),
    .right_census_in(right_census_q),
    .right_real_in(right_real_q),
    .right_parity_in(right_parity_q),
    .right_current_in(right_current_q),
    .right_census(right_census),
    .right_real(right_real),
    .right_parity(right_parity),
    .right_current(right_current),
    .first(first_q),
    .loop_penalty_left(loop_penalty_left_q),
    .loop_penalty_right(loop_penalty_right_q),
    .loop_penalty_difference(loop_penalty_difference_q),
    .lower_cost(lower_cost_q),
    .upper_cost(upper_cost_q),
    .cost(cost),
    .pointer(pointer)
  );

endmodule}
close $wrapper

read_rtl -top lane_timing rtl/kidwelly_sde_pkg.sv rtl/acs_lane.sv $out_dir/lane_timing.sv

# core_clk at the slow corner, with the setup uncertainty and derate of sign-off
# a period below 12.345 ns leaves room for the scan flops, the clock gates and the wires to the neighbour lanes
create_clock -name core_clk -period $period [get_ports clock]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_timing_derate -late 1.05
set_input_delay 0.0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
# each cost also feeds the two neighbour lanes
set_load 0.010 [get_ports cost*]

synthesize -goal $goal
report_results
report_checks -path_count 5 > $out_dir/paths.txt
report_checks -from [get_cells u_lane.cost*] -to [get_cells u_lane.cost*] > $out_dir/loop.txt
report_checks -from [get_cells *_cost_q*] -to [get_cells u_lane.cost*] > $out_dir/neighbour.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/lane_timing.v
