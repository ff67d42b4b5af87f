set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

foreach {corner rc} {slow max fast min} { read_spef -corner $corner $::env(SPEF_STEM).$rc.spef }

proc report_state {title} {
    puts "eco1 $title: core_clk mean arrival [format %.3f [mean_clock_arrival core_clk slow]] ns"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] { dict set state [$inst getName] [[$inst getMaster] getName] }
    return $state
}

read_sdc $::env(FLOW_SDC)
report_state before
set before [cell_state $block]

# repair as in the routed layout's own ECO, but without the root delay, which belongs to the frozen clock tree, and
# on timing only where it fails, because hold repair otherwise pads endpoints of release 1.1 that meet it already;
# only the new cells may move
set slew_margin 5
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
repair_design -slew_margin $slew_margin
if {[sta::worst_slack -max] < 0} { repair_timing -setup }
if {[sta::worst_slack -min] < 0} { repair_timing -hold }

set changed {}
dict for {name master} [cell_state $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} { lappend changed $name }
}
puts "eco1 repair: [llength $changed] cells added or resized"
if {[llength $changed]} {
    foreach name $changed {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    puts "cells joining lane regions: [join_regions $block]"
    detailed_placement
    set touched {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "clock trunk nets: [keep_clock_layers $block $clock_layers]"
    global_route -end_incremental
    detailed_route -output_drc $reports/7_repair_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
} else {
    global_route -end_incremental
}
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__fill_ $size }]
global_connect
set antenna_violations [check_antennas -report_file $reports/7_repair_antenna.rpt]
check_placement -verbose
report_state after
puts "antenna violations: $antenna_violations"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
