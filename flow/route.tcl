set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

puts "clock trunk nets: [keep_clock_layers $block $clock_layers]"

# global route: the stage stops here on any overflow
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the global routes, hold again at both corners
set setup_margin 0.05
set max_wire_length 1000
set hold_margin 0.1
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "cells joining lane regions: [join_regions $block]"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion.rpt

# antennas, with diodes kept well below the allowed ratios
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# detailed route, signals on met1 to met4, and the clock trunk on its own layers, with the nets that repair added
puts "clock trunk nets: [keep_clock_layers $block $clock_layers]"
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antenna_violations [check_antennas -report_file $reports/6_route_antenna.rpt]

# filler cells in the gaps of the rows, then the supplies of every new cell
filler_placement [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__fill_ $size }]
global_connect
check_placement -verbose

report_design_area
puts "antenna violations: $antenna_violations"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
