set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
set stem [file rootname $::env(STAGE_OUTPUT)]

write_db $stem.odb
write_def $stem.def

# netlist without the cells that have no function
set physical_cells [concat $tap_cell [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__fill_ $size }]]
write_verilog -remove_cells $physical_cells $stem.v

# parasitics at the three RC corners: max for ss, nominal for tt, min for ff
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {rc file} [list max $stem.spef nom $stem.nom.spef min $stem.min.spef] {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $file
}

# constraints of the functional mode as timed on this layout, and the abstract for the chip top
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.min.spef
read_sdc $::env(FLOW_SDC)
write_sdc $stem.sdc
write_abstract_lef $stem.lef
