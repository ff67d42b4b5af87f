set timing_corners {slow fast}
source flow/setup.tcl

# clock gates: each gets a buffer of its own beside its clock pin, so that every net above the gates drives only
# buffers and the router keeps it on the clock layers, which it does only for nets that reach no register
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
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
foreach distance {800 1000 0} {
    if {$distance} {
        clock_tree_synthesis -max_skew $clock_tree_skew -distance_between_buffers $distance
    } else {
        clock_tree_synthesis -max_skew $clock_tree_skew
    }
    estimate_parasitics -placement
    set arrival [mean_clock_arrival core_clk slow]
    set slew 0.0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    }
    puts [format "core_clk tree with buffers at most %s um apart: mean arrival %.3f ns, clock-pin slew %.3f ns" $distance $arrival $slew]
    if {$arrival <= $tree_latency_limit && $slew <= $tree_slew_limit} break
}
report_cts

# root delay: the neighbours are clocked 3.5 ns after the core_clk pin, and the tree alone is faster, so up to two
# delay cells stand between the pin and the tree, beside the pin; a second one comes only if one cannot reach
set clock_insertion 3.5
set root_delay_cells [lmap cell {
    clkdlybuf4s50_1 clkdlybuf4s50_2 clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s18_1 clkdlybuf4s18_2
    clkdlybuf4s15_1 clkdlybuf4s15_2 clkbuf_1 clkbuf_2 clkbuf_4
} { string cat sky130_fd_sc_hd__ $cell }]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set chain {}
while {$clock_insertion - $arrival > 0.03 && [llength $chain] < 2} {
    set stage [llength $chain]
    set location [list [expr {[$pin_box xMin] / double($units) + 5.0 * (1 - $stage)}] [expr {[$pin_box yMin] / double($units) - 10.0}]]
    set inst [insert_buffer -net core_clk -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location $location \
        -buffer_name core_clk_delay_$stage -net_name core_clk_delay_$stage]
    lappend chain [$block findInst [get_full_name $inst]]
    estimate_parasitics -placement
    set arrival [tune_root_delay $chain $clock_insertion $root_delay_cells]
}
puts [format "root delay %s, mean arrival %.3f ns" [lmap inst $chain { [$inst getMaster] getName }] $arrival]
if {[llength $chain]} { set_dont_touch [lmap inst $chain { $inst getName }] }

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
