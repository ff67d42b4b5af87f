# run as CHECK_DEF=file.def CHECK_STAGE=floorplan|placed openroad -exit scripts/floorplan_check.tcl
source flow/settings.tcl
set def_file $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults 0
proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}
proc um {value} { return [format %.3f [expr {$value / double($::units)}]] }

# outline: an L with its notch at the top right, as the DEF gives it
set text [read [open $def_file] 100000]
regexp {DIEAREA([^;]*);} $text -> corners
set outline [lmap {x y} [regsub -all {[()]} $corners { }] { list $x $y }]
set xs [lsort -integer -unique [lmap point $outline { lindex $point 0 }]]
set ys [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
if {[llength $outline] != 6 || [llength $xs] != 3 || [llength $ys] != 3} { fault "outline is not an L: $outline" }
lassign $xs die_left notch_x die_right
lassign $ys die_bottom notch_y die_top
if {[lsearch -exact $outline [list $die_right $die_top]] >= 0 || [lsearch -exact $outline [list $notch_x $notch_y]] < 0} {
    fault "the notch is not at the top right"
}
set core_box [$block getCoreArea]
set margin_x [expr {[$core_box xMin] - $die_left}]
set margin_y [expr {[$core_box yMin] - $die_bottom}]
set core_area [expr {(double([$core_box dx]) * [$core_box dy] - double([$core_box xMax] - $notch_x + $margin_x) * ([$core_box yMax] - $notch_y + $margin_y)) / $units / $units}]
proc in_notch {box} {
    global notch_x notch_y
    expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}
}

# utilization: cells, taps and macros over the L-shaped core, as the specification's floorplan counts them
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[in_notch [$inst getBBox]]} { fault "[$inst getName] lies in the notch" }
}
set measured [expr {($cell_area + $macro_area) / $core_area}]
puts "utilization: [format %.2f [expr {100 * $measured}]] % (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2)"
if {$stage eq "floorplan" && abs($measured - $utilization) > 0.005} { fault "starting utilization is not [expr {100 * $utilization}] %" }
# placement removes the buffers of synthesis and repair adds its own, so the placed figure may move a little either way
if {$stage eq "placed" && abs($measured - $utilization) > 0.03} { fault "placed utilization more than 3 points from [expr {100 * $utilization}] %" }

# keep-outs: nothing in the notch, no cell in a macro's halo
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} { fault "row [$row getName] lies in the notch" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} { fault "supply wire of [$net getName] in the notch" ; break }
        }
    }
}
set halo [expr {round(($macro_halo - 0.01) * $units)}]
foreach macro $macros {
    set box [$macro getBBox]
    set near [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set other [$inst getBBox]
        if {[$other xMax] > [lindex $near 0] && [$other xMin] < [lindex $near 2] && [$other yMax] > [lindex $near 1] && [$other yMin] < [lindex $near 3]} {
            fault "[$inst getName] lies within the halo of [$macro getName]"
        }
    }
}

# reserved met4 tracks: every one obstructed outside the macros, and no block metal on any
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set half [expr {round($reserved_width / 2 * $units)}]
set tracks {}
for {set x [expr {round($reserved_origin * $units)}]} {$x < $die_right} {incr x [expr {round($reserved_pitch * $units)}]} { lappend tracks $x }
proc on_track {left right} {
    global tracks half reserved_pitch reserved_origin units
    set index [expr {round(((($left + $right) / 2.0) / $units - $reserved_origin) / $reserved_pitch)}]
    foreach candidate [list [expr {$index - 1}] $index [expr {$index + 1}]] {
        set centre [expr {round(($reserved_origin + $candidate * $reserved_pitch) * $units)}]
        if {$left < $centre + $half && $right > $centre - $half} { return 1 }
    }
    return 0
}
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    dict incr covered [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] - [$box yMin]}]
}
set free_length 0.0
set blocked_length 0.0
foreach x $tracks {
    set spans [list [list $die_bottom [expr {$x < $notch_x ? $die_top : $notch_y}]]]
    set inside 0
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x > [$box xMin] && $x < [$box xMax]} { incr inside [expr {[$box yMax] - [$box yMin] + 2 * round($reserved_macro_gap * $units)}] }
    }
    set length [expr {[lindex $spans 0 1] - [lindex $spans 0 0]}]
    set free_length [expr {$free_length + ($length - $inside) / double($units)}]
    set blocked_length [expr {$blocked_length + $inside / double($units)}]
    set have [expr {[dict exists $covered $x] ? [dict get $covered $x] : 0}]
    if {$have < $length - $inside} { fault "reserved track at x [um $x] is obstructed over [um $have] of [um [expr {$length - $inside}]] um" }
}
puts "reserved tracks: [llength $tracks], free length [format %.0f $free_length] um outside the macros, [format %.0f $blocked_length] um inside them and their $reserved_macro_gap um edge gaps"
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] ne $layer} continue
                    if {[on_track [expr {$centre + [$via_box xMin]}] [expr {$centre + [$via_box xMax]}]]} {
                        fault "supply via of [$net getName] on a reserved track at [um $centre] [um [$box yMin]]"
                    }
                }
            } elseif {[$box getTechLayer] eq $layer && [on_track [$box xMin] [$box xMax]]} {
                fault "supply wire of [$net getName] on a reserved track at x [um [$box xMin]]"
            }
        }
    }
}

# pins: met2 and met3 only, each group on its edge
set corner_reach [expr {300 * $units}]
set disparity_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { fault "port $name has [llength $pins] pins"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer_name [[$box getTechLayer] getName]
    if {$layer_name ni {met2 met3}} { fault "port $name on $layer_name" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge none
    if {[$box xMin] <= $die_left} { set edge left }
    if {[$box yMin] <= $die_bottom} { set edge bottom }
    # pins on the notch edges stand up to one micron inside it, clear of the notch's wide obstruction
    set edge_reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    if {[$box xMax] <= $notch_x && [$box xMax] >= $notch_x - $edge_reach && $y >= $notch_y} { set edge notch_side }
    if {[$box yMax] <= $notch_y && [$box yMax] >= $notch_y - $edge_reach && $x >= $notch_x} { set edge notch_bottom }
    set near_corner [expr {hypot($x - $notch_x, $y - $notch_y) < $corner_reach}]
    switch -glob $name {
        vid_* { set wanted {notch_side notch_bottom} }
        core_clk - core_rst_n { set wanted notch_bottom }
        disp_* { set wanted bottom; lappend disparity_x $x }
        default { set wanted left }
    }
    if {$edge ni $wanted} { fault "port $name on edge $edge, not [join $wanted { or }]" }
    if {[string match vid_* $name] || $name in {core_clk core_rst_n}} {
        if {!$near_corner} { fault "port $name is not near the notch's inner corner" }
    }
}
set traceback_x {}
foreach inst [$block getInsts] {
    if {[string match "u_traceback.*" [$inst getName]]} { lappend traceback_x [lindex [$inst getLocation] 0] }
}
if {[llength $disparity_x] && [llength $traceback_x]} {
    set pins_centre [expr {([tcl::mathfunc::min {*}$disparity_x] + [tcl::mathfunc::max {*}$disparity_x]) / 2.0}]
    set traceback_centre [expr {[tcl::mathop::+ {*}$traceback_x] / double([llength $traceback_x])}]
    puts "disparity pins centred at [um $pins_centre], traceback at [um $traceback_centre] um"
    if {$stage eq "placed" && abs($pins_centre - $traceback_centre) > 200 * $units} { fault "disparity pins are not centred on the traceback" }
}

# macros: all turned, the left edge of each at its offset to the reserved tracks, met4 pins on the vertical edges,
# write control up and read address down; pointer pairs in one row with their read edges facing
proc placed_rect {inst geometry} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set box [$inst getBBox]
    set corners {}
    foreach {x y} [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
        switch [$inst getOrient] {
            R0 { lappend corners $x $y }
            R90 { lappend corners [expr {$height - $y}] $x }
            R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
            R270 { lappend corners $y [expr {$width - $x}] }
            MY { lappend corners [expr {$width - $x}] $y }
            MX { lappend corners $x [expr {$height - $y}] }
            MXR90 { lappend corners $y $x }
            MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
        }
    }
    lassign $corners x0 y0 x1 y1
    return [list [expr {[$box xMin] + min($x0, $x1)}] [expr {[$box yMin] + min($y0, $y1)}] [expr {[$box xMin] + max($x0, $x1)}] [expr {[$box yMin] + max($y0, $y1)}]]
}
set offset [expr {round(($reserved_origin + $turned_macro_offset) * $units)}]
set pitch [expr {round($reserved_pitch * $units)}]
set write_control {addr0 csb0 web0 clk0}
set read_address {addr1 csb1}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set wanted [expr {[regexp {u_bank_a_|u_census_left} $name] ? "R270" : "MYR90"}]
    if {[$macro getOrient] ne $wanted} { fault "macro $name is [$macro getOrient], not $wanted" }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { fault "macro $name is not fixed" }
    if {($offset - [$box xMin]) % $pitch != 0} { fault "macro $name at x [um [$box xMin]] is not at its offset of [um $offset] um to the reserved grid" }
    if {[string match "u_pointer_store*" $name]} {
        regexp {u_bank_([ab])_(\d+)} $name -> bank pair
        dict set pair_box $pair $bank [list [$box xMin] [$box xMax]]
        lappend pointer_y [$box yMin]
        if {[$box yMax] > $notch_y} { fault "pointer macro $name leaves the bottom strip" }
    } elseif {[string match "u_census_*" $name]} {
        if {[$box yMin] < $notch_y || [$box xMax] > $notch_x || [$box yMin] > ($notch_y + $die_top) / 2} { fault "line buffer $name is not at the lower left of the top-left region" }
    }

    # pin sides as placed, and used met4 pins on reserved tracks
    set touched {}
    set read_sides {}
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        set bus [regsub {\[\d+\]$} [$mterm getName] {}]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lassign [placed_rect $macro $geometry] left bottom right top
                set side [expr {$left <= [$box xMin] ? "left" : $right >= [$box xMax] ? "right" : $bottom <= [$box yMin] ? "bottom" : $top >= [$box yMax] ? "top" : "inside"}]
                set pin_layer [[$geometry getTechLayer] getName]
                if {$pin_layer eq "met4"} {
                    if {$side ni {left right}} { fault "macro $name pin [$mterm getName] stands on its $side edge" }
                    if {[on_track $left $right]} { lappend touched [$mterm getName] }
                    if {$bus eq "dout1"} { dict set read_sides $side 1 }
                } elseif {$bus in $write_control && $side ne "top"} {
                    fault "macro $name write-control pin [$mterm getName] faces $side, not up"
                } elseif {$bus in $read_address && $side ne "bottom"} {
                    fault "macro $name read-address pin [$mterm getName] faces $side, not down"
                }
            }
        }
    }
    set read_side [join [dict keys $read_sides]]
    if {[string match "u_pointer_store*" $name]} { dict set pair_read $pair $bank $read_side }
    puts "macro $name at [um [$box xMin]] [um [$box yMin]] [$macro getOrient]: read edge $read_side, [llength $touched] used met4 pins on reserved tracks"
    if {[llength $touched]} { fault "macro $name has used met4 pins on reserved tracks: [join $touched { }]" }
}
if {[info exists pair_box]} {
    if {[llength [lsort -unique $pointer_y]] != 1} { fault "pointer macros do not stand in one row" }
    set pairs [dict size $pair_box]
    set core_width [expr {[$core_box xMax] - [$core_box xMin]}]
    dict for {pair banks} $pair_box {
        lassign [dict get $banks a] a_left a_right
        lassign [dict get $banks b] b_left b_right
        if {$a_right >= $b_left} { fault "pair $pair: bank A does not stand left of bank B" }
        if {[dict get $pair_read $pair a] ne "right" || [dict get $pair_read $pair b] ne "left"} { fault "pair $pair: read edges do not face each other" }
        set centre [expr {($a_left + $b_right) / 2.0 - [$core_box xMin]}]
        if {$centre < $pair * $core_width / $pairs || $centre > ($pair + 1) * $core_width / $pairs} { fault "pair $pair does not stand under its lanes" }
    }
}

# routing layers of the flow
if {$signal_layers ne "met1-met4" || $clock_layers ne "met3-met4" || $supply_layer ne "met5"} { fault "routing layers are $signal_layers, clocks $clock_layers, supply $supply_layer" }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_layer} { fault "supply pin of [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getSWires]]} { fault "signal net [$net getName] has special wiring" }
}

# padding: one free site each side of every cell with six or more signal pins
if {$stage eq "placed"} {
    set site_width [[lindex [$block getRows] 0] getSite]
    set site_width [$site_width getWidth]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set padded 0
    set missing 0
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set previous {}
        foreach cell $cells {
            if {[llength $previous]} {
                set gap [expr {[lindex $cell 0] - [lindex $previous 1]}]
                foreach pair [list [lindex $previous 2] [lindex $cell 2]] {
                    set signal_pins 0
                    foreach mterm [[$pair getMaster] getMTerms] {
                        if {[$mterm getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} { incr signal_pins }
                    }
                    if {$signal_pins >= $padding_min_signal_pins && $gap < $padding_sites * $site_width} {
                        incr missing
                        if {$missing <= 5} { fault "[$pair getName] lacks its padding ([um $gap] um beside a neighbour)" }
                    }
                }
            }
            set previous $cell
        }
    }
    puts "padding: $missing cells without their free site"
    if {$missing > 5} { fault "$missing cells in all lack their padding" }
}

# scan chains: nine, eight on core_clk and one on ring_clk, each within the limit and ending on no first synchronizer stage
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach name {CLK A} { if {[$inst findITerm $name] ne "NULL"} { set iterm [$inst findITerm $name]; break } }
        if {$iterm eq ""} { return "" }
    }
}
# spare flops with their clock on a tie cell never shift, so no chain holds them
proc tied_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    if {[string match spare_* [$inst getName]] && [tied_clock $inst]} continue
    incr scan_flops
}
set chained 0
set domains {}
if {$stage eq "placed"} {
    for {set chain 0} {$chain < $chains_core + $chains_ring} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set last ""
        while {$net ne "NULL"} {
            set next {}
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets current]
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SCD"} {
                        lappend next $inst
                    } elseif {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]} {
                        foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] } }
                    }
                }
            }
            if {[llength $next] > 1} { fault "chain $chain forks at net [$net getName]"; break }
            if {![llength $next]} break
            set last [lindex $next 0]
            incr length
            dict set clocks [clock_port [$last findITerm CLK]] 1
            set net [[$last findITerm Q] getNet]
            if {$length > 100000} break
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set reaches 0
        if {$last ne ""} {
            set nets [list [[$last findITerm Q] getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets current]
                if {$current eq [$out getNet]} { set reaches 1; break }
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]} {
                        foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] } }
                    }
                }
            }
        }
        if {!$reaches} { fault "chain $chain does not end on scan_out\[$chain\]" }
        if {[dict size $clocks] != 1} { fault "chain $chain mixes clocks [dict keys $clocks]" }
        set domain [lindex [dict keys $clocks] 0]
        dict incr domains $domain
        if {$length > $chain_limit} { fault "chain $chain holds $length flops, over $chain_limit" }
        if {$last ne ""} {
            set data [[$last findITerm D] getNet]
            foreach iterm [$data getITerms] {
                if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL" && [clock_port [[$iterm getInst] findITerm CLK]] ne $domain} {
                    fault "chain $chain ends on [$last getName], a first synchronizer stage"
                }
            }
        }
        incr chained $length
        puts "chain $chain on $domain: $length flops"
    }
    if {$chained != $scan_flops} { fault "chains hold $chained of $scan_flops scan flops" }
    if {![dict exists $domains core_clk] || [dict get $domains core_clk] != $chains_core || ![dict exists $domains ring_clk] || [dict get $domains ring_clk] != $chains_ring} {
        fault "chains by clock are $domains"
    }
}

# the row: lanes in order from level 0 at the left
set lane_x {}
foreach inst [$block getInsts] {
    if {$stage eq "placed" && [regexp {^u_acs_array\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> level]} {
        dict lappend lane_x $level [lindex [$inst getLocation] 0]
    }
}
set previous -1
foreach level [lsort -integer [dict keys $lane_x]] {
    set xs [dict get $lane_x $level]
    set centre [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    if {$centre <= $previous} { fault "lane $level stands left of lane [expr {$level - 1}]" }
    set previous $centre
}

if {$faults} {
    puts "floorplan check: $faults faults"
    exit 1
}
puts "floorplan check: clean"
exit 0
