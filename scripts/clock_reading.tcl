set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl

# the reading of the ECO stage: both corners loaded, the flow's constraints, sign-off's mean arrival
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
read_sdc $::env(FLOW_SDC)
puts [format "clock reading: core_clk mean arrival %.4f ns" [mean_clock_arrival core_clk slow]]
