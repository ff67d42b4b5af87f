# kit
set kit_root $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set rc_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# memory macro, with the run-time views that the flow makes under build/
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef build/flow/kit/$sram_master.lef
set sram_lib build/flow/kit/${sram_master}_TT_1p8V_25C.lib
# input slew bound of every macro input in the flow's copy of its Liberty, in place of the 0.04 ns that no cell meets
set sram_input_slew 0.3

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layer met5

# reserved met4 tracks: the first met4 track of the die (x = 0.46 um from its left edge) and every fifth after it
set reserved_layer met4
set reserved_origin 0.46
set reserved_pitch 4.60
set reserved_width 0.30
# the tracks run up to the macros' edges
set reserved_macro_gap 0.0
# left edge of a turned macro to the right of a reserved track
set turned_macro_offset 0.92

# met5 supply straps: the core's, and one over each met4 supply stripe of a turned macro
set supply_strap_width 1.60
set supply_strap_pitch 27.20
set supply_strap_offset 13.60
set supply_strap_spacing 1.60
set macro_strap_reach 40.0

# padding of cells with six or more signal pins
set padding_min_signal_pins 6
set padding_sites 1

# outline: cells and macros over the L-shaped core
set utilization 0.45
set aspect_ratio 1.60
set notch_share 0.25
set core_margin 10.12
set output_channel 100.0
set pair_channel 70.0
set row_height 250.0
set lane_height 160.0
set row_channel 30.0
set census_channel 60.0
set left_channel 60.0
set macro_halo 8.0

# core_clk insertion at the registers that the neighbours need
set clock_insertion 3.5

# scan
set chains_core 8
set chains_ring 1
set chain_limit 700

# spare groups placed by the flow (the derivative): only the row bins within this distance of a placed cell or pin are
# covered, beside the cells and pins themselves, because repair and the clock tree put every later cell within 105 um
# of one in the derivative's first closure run
set spare_plan_row_reach_um 110
