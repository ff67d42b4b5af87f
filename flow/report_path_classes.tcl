# a stage after the clock tree is read with its propagated clocks, and a routed one with the extracted parasitics of
# the slow corner (STAGE_LABEL and STAGE_SPEF)
if {[info exists ::env(STAGE_LABEL)]} { set clock_tree_built 1 }
source flow/setup.tcl
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}
if {[info exists ::env(STAGE_LABEL)]} {
    set_propagated_clock [all_clocks]
    set stage_text "$::env(STAGE_LABEL), propagated clocks"
} else {
    set stage_text "placed, ideal clocks"
}
set report [open $::env(REPORT_FILE) w]

set lane_costs [get_cells {u_acs_array.g_lane*.u_lane.cost*}]
set argmin_first [get_cells {u_level_argmin.first_*}]
set traceback_loop [get_cells {u_traceback.level* u_traceback.pointer*}]
set pointer_words [get_cells {u_pointer_store.read_word*}]
set macro_reads [get_pins {u_pointer_store.*.u_macro/dout1*}]
set group_gates [get_pins {u_acs_array.g_group*.u_*_gate.u_cell/GATE}]
set classes [list \
    "acs loop" [list -from $lane_costs -to $lane_costs] \
    "argmin first stage" [list -from $lane_costs -to $argmin_first] \
    "traceback step" [list -from $traceback_loop -to $traceback_loop] \
    "pointer word to traceback" [list -from $pointer_words -to $traceback_loop] \
    "sram read, half period" [list -through $macro_reads] \
    "step enable to lane group gates" [list -to $group_gates] \
    "video inputs" [list -from [get_ports vid_*]] \
    "disparity outputs" [list -to [get_ports disp_*]]]

# one line per class, then each class's worst path
puts $report "worst path by class, [file tail $::env(FLOW_SDC)], ss_100C_1v60, $stage_text"
set details {}
foreach {label options} $classes {
    set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
    if {$path eq ""} {
        error "no path in the class $label"
    }
    puts $report [format "%-32s slack %8.3f  arrival %7.3f  %s -> %s" $label [get_property $path slack] \
        [get_property $path arrival] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    with_output_to_variable text { report_checks -path_delay max -digits 3 -fields {fanout} {*}$options }
    append details "==== $label\n$text\n"
}
puts $report ""
puts $report $details
close $report
