# clocks, with a functional core period that a block's mode file can set
if {![info exists functional_core_period]} {
    set functional_core_period 12.345
}
if {$constraint_mode eq "shift"} {
    set core_period 50.0
    set ring_period 50.0
} else {
    set core_period $functional_core_period
    set ring_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
if {$constraint_mode eq "func"} {
    # functional mode: the reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: registers take their data and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}
if {$constraint_mode eq "shift"} {
    # scan shift: the reset ports act directly
    set_case_analysis 1 [get_ports test_mode]
    # scan shift: registers take the chain and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads; the block's timing views leave the input drivers to the chip top
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports disp_*]

# the macros' own 0.04 ns input slew limit is met by no cell, so the flow reads a copy of their Liberty that binds
# their inputs at sram_input_slew of the flow settings instead; an SDC slew limit takes no pins
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_share [expr {0.4 * $core_period}]
set ring_share [expr {0.4 * $ring_period}]

# core_clk: video input from the downscaler in the notch
set video_inputs [get_ports {vid_valid vid_frame_start vid_line_start vid_left[*] vid_right[*]}]
if {$constraint_mode eq "shift"} {
    set_input_delay {*}$core_outside -max $core_share $video_inputs
} else {
    set_input_delay {*}$core_outside -max 4.9 $video_inputs
}
set_input_delay {*}$core_outside -min 0.0 $video_inputs

# core_clk: disparity output to the renderer
set disparity_outputs [get_ports disp_*]
if {$constraint_mode eq "shift"} {
    set_output_delay {*}$core_outside -max $core_share $disparity_outputs
} else {
    set_output_delay {*}$core_outside -max 6.2 $disparity_outputs
}
set_output_delay {*}$core_outside -min 0.0 $disparity_outputs

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]
if {$constraint_mode eq "shift"} {
    set_input_delay {*}$ring_outside -max $ring_share $ring_inputs
    set_output_delay {*}$ring_outside -max $ring_share $ring_outputs
} else {
    set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
    set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
}
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# test ports: chains 0 to 7 on core_clk, chain 8 on ring_clk
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_share $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
if {$constraint_mode eq "flow"} {
    # the flow leaves test_mode free, though it is static in every mode: its paths to the reset pins get the room of the 50 ns shift clock
    set_max_delay 30.0 -from [get_ports test_mode]
    # scan_en also reaches ring registers, where the core_clk budget means nothing: those paths get the room of the shift clock too
    set_max_delay 30.0 -from [get_ports scan_en] -to [get_clocks ring_clk]
}
set_output_delay {*}$core_outside -max $core_share $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$ring_outside -max $ring_share [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_share [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

source constraints/kidwelly_sde_exceptions.sdc

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macros have a typical view only, so their delays carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
