set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
set stem [file rootname $::env(STAGE_OUTPUT)]

write_db $stem.odb
write_def $stem.def

# netlist without the cells that have no function
set physical_cells [concat $tap_cell [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__fill_ $size }]]
write_verilog -remove_cells $physical_cells $stem.v

# parasitics at the three RC corners, extracted from the ECO stage's layout, which this one repeats: max for ss,
# nominal for tt, min for ff
foreach {rc file} [list max $stem.spef nom $stem.nom.spef min $stem.min.spef] {
    file copy -force $::env(SPEF_STEM).$rc.spef $file
}

# constraints of the functional mode as timed on this layout, and the abstract for the chip top
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.min.spef
read_sdc $::env(FLOW_SDC)
puts [format "final: core_clk mean arrival %.3f ns" [mean_clock_arrival core_clk slow]]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
write_sdc $stem.sdc
write_abstract_lef $stem.lef
