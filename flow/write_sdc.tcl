set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl

# the port budgets count from the clock arrival on the extracted layout, so the constraints are read again on it
set stem [file rootname $::env(STAGE_INPUT)]
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.min.spef
read_sdc $::env(FLOW_SDC)
write_sdc $::env(SDC_OUTPUT)
