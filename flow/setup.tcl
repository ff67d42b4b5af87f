source flow/settings.tcl
source tools/hooks.tcl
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

# clock nets above the leaf level: from each clock's source through buffers, inverters and clock gates, the nets that
# drive no other pin
proc clock_trunk_nets {block} {
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
        }
    }
    set trunk {}
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        set onward {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set inputs 0
            set outputs {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} { incr inputs }
                if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
            }
            if {[$master isBlock]} {
                set leaf 1
            } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend onward [[$inst findITerm GCLK] getNet]
            } elseif {$inputs == 1 && [llength $outputs] == 1} {
                lappend onward [[$inst findITerm [lindex $outputs 0]] getNet]
            } else {
                set leaf 1
            }
        }
        foreach next $onward { if {$next ne "NULL"} { lappend pending $next } }
        if {!$leaf} { lappend trunk $net }
    }
    return $trunk
}

# rule: clock nets above the leaf level on met3 and met4; the clock range of set_routing_layers bounds only the
# global routes, and detailed routing took trunk nets down to met1 and met2 where met3 was crowded, so each trunk net
# gets the range of its own
proc keep_clock_layers {block layers} {
    set names [lmap net [clock_trunk_nets $block] { $net getName }]
    keep_net_layers $names $layers
    return [llength $names]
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

# a turned macro's met4 pins stand on its vertical edges; its left edge goes this far right of a reserved track, so
# that the nearest tracks stand clear of the pins inside and of the router's via3 outside both edges
proc turned_macro_x {wanted} {
    global reserved_origin reserved_pitch turned_macro_offset
    set base [expr {$reserved_origin + $turned_macro_offset}]
    return [format %.3f [expr {$base + $reserved_pitch * round(($wanted - $base) / $reserved_pitch)}]]
}

# the macro's met4 supply stripes in block coordinates, for its placed orientation: net, bottom, top, left, right
proc supply_stripes {inst} {
    set stripes {}
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend stripes [list $net [$rect yMin] [$rect yMax] [$rect xMin] [$rect xMax]]
            }
        }
    }
    return $stripes
}

# y of a turned macro near the one asked for: a met5 strap laid over each of its horizontal met4 supply stripes must
# overlap a core met5 strap of its own net or keep the met5 spacing to every one, so the offset with most room is kept
proc turned_macro_y {inst wanted} {
    global units core_bottom supply_strap_width supply_strap_pitch supply_strap_offset supply_strap_spacing
    set bottom [[$inst getBBox] yMin]
    set stripes {}
    foreach stripe [supply_stripes $inst] {
        lassign $stripe net low high
        lappend stripes [list $net [expr {($low + $high) / 2.0 / $units - $bottom / double($units)}]]
    }
    set half_pitch [expr {$supply_strap_pitch / 2}]
    set best {}
    for {set step 0} {$step < round($supply_strap_pitch / 0.01)} {set step [expr {$step + 1}]} {
        set y [expr {$wanted + $step * 0.01}]
        set room inf
        foreach stripe $stripes {
            lassign $stripe net offset
            set centre [expr {$y + $offset}]
            set index [expr {floor(($centre - $core_bottom - $supply_strap_offset) / $half_pitch)}]
            foreach k [list [expr {$index - 1}] $index [expr {$index + 1}] [expr {$index + 2}]] {
                set strap [expr {$core_bottom + $supply_strap_offset + $k * $half_pitch}]
                set strap_net [expr {int(abs($k)) % 2 ? "VDD" : "VSS"}]
                set distance [expr {abs($centre - $strap)}]
                if {$distance < $supply_strap_width && $strap_net eq $net} continue
                set room [expr {min($room, $distance - $supply_strap_width - $supply_strap_spacing)}]
            }
        }
        if {$room >= 0} { lappend best [list $room $y] }
    }
    set most [lindex [lsort -real -decreasing -index 0 $best] 0 0]
    set ys [lmap entry $best { expr {[lindex $entry 0] >= $most - 0.005 ? [lindex $entry 1] : [continue]} }]
    return [format %.3f [lindex $ys [expr {[llength $ys] / 2}]]]
}

# a met5 strap over each horizontal met4 supply stripe of the turned macros, reaching into the channels on both sides;
# its via4 cuts stand between the reserved tracks, two to a pitch, with their met4 enclosures clear of the tracks
proc macro_straps {block reach} {
    global units reserved_origin reserved_pitch supply_strap_width core_left core_right
    set tech [ord::get_db_tech]
    set met5 [$tech findLayer met5]
    set via [$tech findVia M4M5_PR]
    set enclosure [expr {round(0.59 * $units)}]
    set half [expr {round($supply_strap_width / 2 * $units)}]
    set pitch [expr {round($reserved_pitch * $units)}]
    set origin [expr {round($reserved_origin * $units)}]
    set straps 0
    set cuts 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach stripe [supply_stripes $inst] {
            lassign $stripe net_name low high left right
            if {$right - $left < $high - $low} continue
            set net [$block findNet $net_name]
            set swire [lindex [$net getSWires] 0]
            set y [expr {($low + $high) / 2}]
            set strap_left [expr {max(round($core_left * $units), [$box xMin] - round($reach * $units))}]
            set strap_right [expr {min(round($core_right * $units), [$box xMax] + round($reach * $units))}]
            odb::dbSBox_create $swire $met5 $strap_left [expr {$y - $half}] $strap_right [expr {$y + $half}] STRIPE
            incr straps
            set track [expr {$origin + $pitch * (($left - $origin) / $pitch)}]
            for {} {$track < $right} {incr track $pitch} {
                foreach x [list [expr {$track + $pitch / 4}] [expr {$track + 3 * $pitch / 4}]] {
                    if {$x - $enclosure < $left || $x + $enclosure > $right} continue
                    odb::dbSBox_create $swire $via $x $y STRIPE
                    incr cuts
                }
            }
            # the core's met4 straps of the same net in the channels, where the core's own via4 is not already near
            set core_cuts {}
            foreach other [$net getSWires] {
                foreach wire [$other getWires] {
                    if {![$wire isVia]} continue
                    set cut [$wire getTechVia]
                    if {$cut eq "NULL"} { set cut [$wire getBlockVia] }
                    if {[[$cut getBottomLayer] getName] eq "met4"} { lappend core_cuts [$wire getViaXY] }
                }
            }
            foreach other [$net getSWires] {
                foreach wire [$other getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
                    if {[$wire xMax] - [$wire xMin] > [$wire yMax] - [$wire yMin]} continue
                    if {[$wire xMin] < $strap_left || [$wire xMax] > $strap_right} continue
                    if {[$wire yMin] > $y - $enclosure || [$wire yMax] < $y + $enclosure} continue
                    if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]} continue
                    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                    set near 0
                    foreach cut $core_cuts {
                        lassign $cut cut_x cut_y
                        if {abs($cut_x - $x) < 2 * $half && abs($cut_y - $y) < 2 * $half} { set near 1 }
                    }
                    if {$near} continue
                    odb::dbSBox_create $swire $via $x $y STRIPE
                    incr cuts
                }
            }
        }
    }
    return [list $straps $cuts]
}

# root delay of core_clk: up to two delay cells between the pin and the tree, beside the pin, with the masters that
# bring the registers' mean arrival nearest the aim; a second cell stays only if it comes nearer than one alone
proc set_root_delay {block aim cells} {
    set units [$block getDbUnitsPerMicron]
    set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set chain [lmap inst [$block getInsts] { expr {[string match core_clk_delay_* [$inst getName]] ? $inst : [continue]} }]
    foreach inst $chain { $inst setDoNotTouch 0 }
    set arrival [mean_clock_arrival core_clk slow]
    if {[llength $chain]} { set arrival [tune_root_delay $chain $aim $cells] }
    set error [expr {abs($arrival - $aim)}]
    while {$aim - $arrival > 0.05 && [llength $chain] < 2} {
        set stage [llength $chain]
        set location [list [expr {[$pin_box xMin] / double($units) + 5.0 * (1 - $stage)}] [expr {[$pin_box yMin] / double($units) - 10.0}]]
        set inst [insert_buffer -net core_clk -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location $location \
            -buffer_name core_clk_delay_$stage -net_name core_clk_delay_$stage]
        lappend chain [$block findInst [get_full_name $inst]]
        set arrival [tune_root_delay $chain $aim $cells]
        if {abs($arrival - $aim) >= $error} {
            remove_buffers [list [[lindex $chain end] getName]]
            set chain [lrange $chain 0 end-1]
            set arrival [expr {[llength $chain] ? [tune_root_delay $chain $aim $cells] : [mean_clock_arrival core_clk slow]}]
            break
        }
        set error [expr {abs($arrival - $aim)}]
    }
    foreach inst $chain { $inst setDoNotTouch 1 }
    return [list [lmap inst $chain { [$inst getMaster] getName }] $arrival]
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
