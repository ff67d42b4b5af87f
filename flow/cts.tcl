set timing_corners {slow fast}
source flow/setup.tcl

# clock gates: each gets a buffer of its own beside its clock pin, so that every net above the gates drives only
# buffers and the router keeps it on the clock layers, which it does only for nets that reach no register
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name gate_clock -net_name gate_clock
}

# clock trees of both clocks; the skew bound leaves half of the 0.6 ns target to routing. The builder's latency
# moves by up to 0.5 ns with small changes of the placement, so the tree is built again with other buffer distances
# until it leaves room for the root delay below with clock-pin slews that keep 150 ps at the typical corner
set clock_tree_skew 0.3
set tree_latency_limit 3.35
set tree_slew_limit 0.24
estimate_parasitics -placement
set clock_tree_built 1
proc build_clock_tree {distance skew} {
    if {$distance} {
        clock_tree_synthesis -max_skew $skew -distance_between_buffers $distance
    } else {
        clock_tree_synthesis -max_skew $skew
    }
    estimate_parasitics -placement
}
proc clock_tree_figures {} {
    set slew 0.0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    }
    return [list [mean_clock_arrival core_clk slow] $slew]
}
set candidates {}
foreach distance {800 1000 0 600 700 900 1200 1500} {
    build_clock_tree $distance $clock_tree_skew
    lassign [clock_tree_figures] arrival slew
    puts [format "core_clk tree with buffers at most %s um apart: mean arrival %.3f ns, clock-pin slew %.3f ns" $distance $arrival $slew]
    if {$arrival <= $tree_latency_limit && $slew <= $tree_slew_limit} break
    lappend candidates [list [expr {$slew <= $tree_slew_limit ? $arrival : 100.0 + $slew}] $distance]
}
# with no tree inside both limits, the fastest one within the slew limit is built again, or else the one with the
# lowest slew
if {$arrival > $tree_latency_limit || $slew > $tree_slew_limit} {
    set distance [lindex [lsort -real -index 0 $candidates] 0 1]
    build_clock_tree $distance $clock_tree_skew
    lassign [clock_tree_figures] arrival slew
    puts [format "core_clk tree built again with buffers at most %s um apart: mean arrival %.3f ns, clock-pin slew %.3f ns" $distance $arrival $slew]
}
report_cts

# the root delay that brings the registers' mean arrival to the 3.5 ns that the neighbours need is set in the ECO
# stage, on the routed tree, because routing adds about 0.1 ns to the placement's estimate

# port budgets against the tree: the constraints are read again, now with the registers' mean arrival
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# limits and setup at the slow corner, hold at both with some margin
set setup_margin 0.05
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# legal sites, with the padding of setup
puts "cells joining lane regions: [join_regions $block]"
detailed_placement
check_placement -verbose
set legal_placement 1
global_connect
source flow/flow_checks.tcl

estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
foreach clock {core_clk ring_clk} {
    puts [format "%s mean arrival at the registers: %.3f ns" $clock [mean_clock_arrival $clock slow]]
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
