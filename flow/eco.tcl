set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

# parasitics of the routed layout, as OpenROAD extracts them: max RC at the slow corner, min RC at the fast one
foreach {corner rc} {slow max fast min} { read_spef -corner $corner $::env(SPEF_STEM).$rc.spef }

proc report_state {title} {
    puts "eco $title: core_clk mean arrival [format %.3f [mean_clock_arrival core_clk slow]] ns"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach corner {slow fast} { report_check_types -scenes $corner -max_delay -min_delay -digits 3 }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# each instance's master and place, and each net's pins, to find the nets that the edits touch
proc layout_state {block} {
    set state {}
    foreach inst [$block getInsts] { dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    }
    return $state
}

read_sdc $::env(FLOW_SDC)
report_state before
set before [layout_state $block]

# the root delay set again to the registers' mean arrival, then repair on the extracted parasitics
set clock_aim $clock_insertion
set root_delay_cells [lmap cell {
    clkdlybuf4s50_1 clkdlybuf4s50_2 clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s18_1 clkdlybuf4s18_2
    clkdlybuf4s15_1 clkdlybuf4s15_2 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 buf_8 buf_16
} { string cat sky130_fd_sc_hd__ $cell }]
lassign [set_root_delay $block $clock_aim $root_delay_cells] chain arrival
puts [format "root delay %s, mean arrival %.3f ns" $chain $arrival]
set hold_margin 0.05
# sign-off's extraction reads long nets a little slower than this one, so slews are repaired to 95% of their limits
set slew_margin 5
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# only new and changed cells move: the others are locked while the rows are legalized
set moved {}
dict for {key value} [layout_state $block] {
    if {[string match inst:* $key] && (![dict exists $before $key] || [lindex [dict get $before $key] 0] ne [lindex $value 0])} {
        lappend moved [string range $key 5 end]
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "cells joining lane regions: [join_regions $block]"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set after [layout_state $block]
set touched {}
dict for {key value} $after {
    if {[dict exists $before $key] && [dict get $before $key] eq $value} continue
    if {[string match net:* $key]} {
        dict set touched [string range $key 4 end] 1
    } else {
        foreach iterm [[$block findInst [string range $key 5 end]] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $moved] new or changed cells, [dict size $touched] nets routed again"
puts "clock trunk nets: [keep_clock_layers $block $clock_layers]"
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antenna_violations [check_antennas -report_file $reports/7_eco_antenna.rpt]

filler_placement [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__fill_ $size }]
global_connect
check_placement -verbose

report_design_area
puts "antenna violations: $antenna_violations"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
