source flow/settings.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF)

# the view's cell is the block's top, the name of its netlist module, LEF macro and GDS cell, so that a chip netlist
# that instantiates the block links to it
set top $::env(DESIGN)
set block_name [[ord::get_db_block] getName]
if {$block_name ne $top} {
    puts "the layout's top is $block_name, not $top"
    exit 1
}

# the chip top times the drivers of the inputs itself, so the model's constraints set none
set clock_tree_built 1
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $::env(MODEL)
