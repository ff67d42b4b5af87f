source flow/settings.tcl
set_thread_count $::env(THREADS)

# kit and macro views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# the slow corner up to placement; from the clock tree on, the fast one as well for hold
if {[info exists timing_corners]} {
    set fast_lib $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner slow $sram_lib
    read_liberty -corner fast $fast_lib
    read_liberty -corner fast $sram_lib
} else {
    read_liberty $slow_lib
    read_liberty $sram_lib
}

# design: the netlist of synthesis at the floorplan, the last stage's database after it
set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".v"} {
    read_verilog $design_input
    link_design $::env(DESIGN)
} else {
    read_db $design_input
}
set block [ord::get_db_block]
# the floorplan stage replaces the flops, so constraints are read from the placement on
if {[file extension $design_input] ne ".v"} {
    read_sdc $::env(FLOW_SDC)
}
source $rc_file
set tech [ord::get_db_tech]

# rule: clock nets above the leaf level on met3 and met4, signals on met1 to met4 (once the tracks exist)
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# rule: one site of padding on each side of every cell with six or more signal pins
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE"} continue
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} { incr signal_pins }
        }
        if {$signal_pins >= $padding_min_signal_pins} { lappend padded_masters [$master getName] }
    }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
# the tie cell breaks the n-well spacing rule beside some cells, so it keeps one site free as well
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# rule: every fifth met4 track is an obstruction outside the macros, from the die's origin on
proc reserve_tracks {block layer_name origin pitch width gap} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [[$block getDieAreaPolygon] getPoints]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [expr {[$box yMin] - round($gap * $units)}] [$box xMax] [expr {[$box yMax] + round($gap * $units)}]]
        }
    }
    set count 0
    for {set x $origin} {$x * $units < [$die xMax]} {set x [expr {$x + $pitch}]} {
        set left [expr {round(($x - $width / 2) * $units)}]
        set right [expr {round(($x + $width / 2) * $units)}]
        set centre [expr {round($x * $units)}]
        set crossings {}
        foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
            lassign $start x0 y0
            lassign $end x1 y1
            if {$y0 == $y1 && $centre >= min($x0, $x1) && $centre < max($x0, $x1)} { lappend crossings $y0 }
        }
        set spans {}
        foreach {bottom top} [lsort -integer $crossings] { lappend spans [list $bottom $top] }
        foreach box $macros {
            lassign $box box_left box_bottom box_right box_top
            if {$right <= $box_left || $left >= $box_right} continue
            set kept {}
            foreach span $spans {
                lassign $span bottom top
                if {$top <= $box_bottom || $bottom >= $box_top} { lappend kept $span; continue }
                if {$bottom < $box_bottom} { lappend kept [list $bottom $box_bottom] }
                if {$top > $box_top} { lappend kept [list $box_top $top] }
            }
            set spans $kept
        }
        foreach span $spans {
            lassign $span bottom top
            odb::dbObstruction_create $block $layer $left $bottom $right $top
            incr count
        }
    }
    return $count
}

# cells that repair adds join no region: each joins the lane region it stands in, so legalization keeps it there
proc join_regions {block} {
    set joined 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            set boxes([$region getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach {name entry} [array get boxes] {
            lassign $entry x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

# x of a macro near the one asked for, at the offset to the reserved grid with the fewest used met4 pins on it
# and with a via4 centred on each of its met4 supply stripes at met4 spacing from the reserved tracks
proc macro_x {inst wanted} {
    global units reserved_origin reserved_pitch reserved_width
    set via_half_width 0.59
    set spacing 0.30
    set pins {}
    set stripes {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        set net [$iterm getNet]
        if {!$supply && ($net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2)} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                set left [expr {[$box xMin] / double($units)}]
                set right [expr {[$box xMax] / double($units)}]
                if {$supply} {
                    if {$right - $left < 5.0} { lappend stripes [expr {($left + $right) / 2}] }
                } else {
                    lappend pins [list $left $right]
                }
            }
        }
    }
    set best {}
    for {set step 0} {$step < round($reserved_pitch / 0.005)} {incr step} {
        set shift [expr {$step * 0.005}]
        set touched 0
        foreach pin $pins {
            lassign $pin left right
            set centre [expr {$reserved_pitch * round((($left + $right) / 2.0 - $shift) / $reserved_pitch) + $shift}]
            if {$left < $centre + $reserved_width / 2 && $right > $centre - $reserved_width / 2} { incr touched }
        }
        set room 1
        foreach stripe $stripes {
            set centre [expr {$reserved_pitch * round(($stripe - $shift) / $reserved_pitch) + $shift}]
            if {abs($stripe - $centre) < $via_half_width + $reserved_width / 2 + $spacing} { set room 0 }
        }
        if {$room} { lappend best [list $touched $shift] }
    }
    set fewest [lindex [lsort -integer -index 0 $best] 0 0]
    set shifts [lmap entry $best { expr {[lindex $entry 0] == $fewest ? [lindex $entry 1] : [continue]} }]
    set shift [lindex $shifts [expr {[llength $shifts] / 2}]]
    set base [expr {$reserved_origin - $shift}]
    return [list [expr {$base + $reserved_pitch * round(($wanted - $base) / $reserved_pitch)}] $fewest]
}

# root delay of core_clk: every choice of masters for the cells of the chain is timed, and the one that brings the
# mean arrival at the registers nearest the target is kept; the caller brings the parasitics up to date first
proc tune_root_delay {chain target cells} {
    set closest inf
    set choices [list {}]
    foreach inst $chain {
        set longer {}
        foreach choice $choices { foreach cell $cells { lappend longer [concat $choice [list $cell]] } }
        set choices $longer
    }
    foreach choice $choices {
        foreach inst $chain cell $choice { $inst swapMaster [[ord::get_db] findMaster $cell] }
        set error [expr {abs([mean_clock_arrival core_clk slow] - $target)}]
        if {$error < $closest} {
            set closest $error
            set best $choice
        }
    }
    foreach inst $chain cell $best { $inst swapMaster [[ord::get_db] findMaster $cell] }
    return [mean_clock_arrival core_clk slow]
}
