source flow/setup.tcl

# every SRAM data and control input is driven from a buffer beside its pin, just outside the halo, so that the pin sees
# the slew of a short wire; the macro's timing view holds input slews up to 0.04 ns only, and a long wire would take
# the pin far past it. Tie cells and the clock pins are left out.
set units [$block getDbUnitsPerMicron]
set edge_buffer sky130_fd_sc_hd__buf_2
set edge_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set tied [lmap driver [$net getITerms] { expr {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]] ? 1 : [continue]} }]
        if {[llength $tied]} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set gap [expr {round(($macro_halo + 0.5) * $units)}]
        set edges [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
            bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
        switch [lindex [lsort -stride 2 -index 1 -integer $edges] 0] {
            left { set x [expr {[$box xMin] - $gap - 2 * $units}] }
            right { set x [expr {[$box xMax] + $gap}] }
            bottom { set y [expr {[$box yMin] - $gap - 3 * $units}] }
            top { set y [expr {[$box yMax] + $gap}] }
        }
        set buffer [insert_buffer -buffer_cell $edge_buffer -load_pins [get_full_name $pin] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name sram_input -net_name sram_input]
        lappend edge_buffers [get_full_name $buffer]
    }
}
foreach name $edge_buffers {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
puts "SRAM input buffers: [llength $edge_buffers]"

# limits, then legal sites, twice: legalization moves some repair buffers away from their nets; sign-off's timer
# reads the far end of a long wire nearly twice as slow as this one, so no wire may run longer than max_wire_length
set max_wire_length 1000
foreach pass {1 2} {
    estimate_parasitics -placement
    repair_design -max_wire_length $max_wire_length
    puts "cells joining lane regions: [join_regions $block]"
    detailed_placement
}
optimize_mirroring
set farthest 0.0
foreach name $edge_buffers {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set pin_box [$iterm getBBox]
        set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) \
            + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2.0 / $units}]
        set farthest [expr {max($farthest, $distance)}]
    }
}
puts [format "SRAM input buffers: farthest %.1f um from its pin" $farthest]

# the lane and argmin regions have served the placement. The derivative drops them before its spares and its clock tree
# are placed, because legalization kept every clock buffer out of them, in the channel under the row, and its first
# layout read 0.67 ns of skew. Release 1.1 builds with them, so that its layout stays as recorded.
if {[info exists ::env(BLOCK_OPEN_REGIONS)] && $::env(BLOCK_OPEN_REGIONS) eq "1"} {
    set regions [$block getRegions]
    foreach region $regions {
        foreach group [$region getGroups] { odb::dbGroup_destroy $group }
        odb::dbRegion_destroy $region
    }
    puts "placement regions dropped: [llength $regions]"
}

# spare groups of the derivative
if {[info exists ::env(BLOCK_SPARES)] && $::env(BLOCK_SPARES) eq "1"} {
    source flow/spares.tcl
}
check_placement -verbose
set legal_placement 1

# supplies of the cells that placement added
global_connect
source flow/flow_checks.tcl
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
