# spare kinds and reach of release 1.2
source eco/eco1/settings.tcl
set spare_masters {}
foreach {kind master_name} $spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    dict set spare_masters $kind $master
}
if {![dict exists $spare_masters tie]} { error "the spare kinds hold no tie cell" }

# logic cells and the bins of the plan that hold them
set bin [expr {round($spare_plan_bin_um * $units)}]
set logic {}
set logic_area 0
array unset occupied
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set logic_area [expr {$logic_area + [$box getDX] * [$box getDY]}]
    if {![$inst isPlaced]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend logic $x $y
    set occupied([expr {$x / $bin}],[expr {$y / $bin}]) 1
}

# the signal pins count as logic, because the repair stages after this one put port and hold buffers beside them
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend logic $x $y
    set occupied([expr {$x / $bin}],[expr {$y / $bin}]) 1
}

# the bins of the rows count as well, because repair after this stage also buffers long wires where no logic stood.
# The points along each row's middle, one a bin, stand in for the cells that repair may add there. With a row reach
# set, only the bins within that distance of logic or a pin are kept: repair buffers the wires between placed cells,
# and the empty rows beyond carry none.
set row_reach [expr {[info exists spare_plan_row_reach_um] ? int($spare_plan_row_reach_um / $spare_plan_bin_um) : -1}]

# a block whose setting asks for it also counts the bins along both L-shaped routes from each driver to each load
# farther than the row reach, because repair after this stage buffers such wires in empty rows: the respin's first
# layout had a buffer 470 um from the nearest placed cell, 194.7 um from a spare
array unset wire_bins
if {$row_reach >= 0 && [info exists ::env(BLOCK_SPARE_WIRES)] && $::env(BLOCK_SPARE_WIRES) eq "1"} {
    set wire_pairs 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
            if {[$iterm isOutputSignal]} { set driver $point } else { lappend loads $point }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
            if {[$bterm getIoType] eq "INPUT"} { set driver $point } else { lappend loads $point }
        }
        if {$driver eq ""} continue
        lassign $driver i0 j0
        foreach load $loads {
            lassign $load i1 j1
            if {abs($i1 - $i0) + abs($j1 - $j0) <= $row_reach} continue
            incr wire_pairs
            for {set i [expr {min($i0, $i1)}]} {$i <= max($i0, $i1)} {incr i} {
                set wire_bins($i,$j0) 1
                set wire_bins($i,$j1) 1
            }
            for {set j [expr {min($j0, $j1)}]} {$j <= max($j0, $j1)} {incr j} {
                set wire_bins($i0,$j) 1
                set wire_bins($i1,$j) 1
            }
        }
    }
    puts "spare plan: [array size wire_bins] bins on the routes of $wire_pairs long connections"
}
if {$row_reach >= 0} {
    array unset near_logic
    foreach key [concat [array names occupied] [array names wire_bins]] {
        lassign [split $key ,] i j
        for {set di -$row_reach} {$di <= $row_reach} {incr di} {
            set span [expr {$row_reach - abs($di)}]
            for {set dj -$span} {$dj <= $span} {incr dj} { set near_logic([expr {$i + $di}],[expr {$j + $dj}]) 1 }
        }
    }
}
set row_points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $bin / 2}]} {$x < [$box xMax]} {incr x $bin} {
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        if {$row_reach >= 0 && ![info exists near_logic($key)]} continue
        set occupied($key) 1
        lappend row_points $x $y
    }
}
puts "spare plan: [expr {[llength $row_points] / 2}] row points[expr {$row_reach >= 0 ? " within $spare_plan_row_reach_um um of logic or a pin" : ""}]"

# bins within the plan's radius of a centre, as a diamond of offsets
set radius [expr {int($spare_plan_radius_um / $spare_plan_bin_um)}]
set offsets {}
for {set di -$radius} {$di <= $radius} {incr di} {
    set span [expr {$radius - abs($di)}]
    for {set dj -$span} {$dj <= $span} {incr dj} { lappend offsets $di $dj }
}

proc uncovered_near {i j} {
    global offsets uncovered
    set count 0
    foreach {di dj} $offsets {
        if {[info exists uncovered([expr {$i + $di}],[expr {$j + $dj}])]} { incr count }
    }
    return $count
}

# greedy cover: each centre is the bin with logic that covers most of the bins still uncovered. Gains only fall, so a
# centre whose gain, counted again, still leads the queue is taken without counting the others.
array set uncovered [array get occupied]
set queue {}
foreach key [lsort -dictionary [array names occupied]] {
    lassign [split $key ,] i j
    lappend queue [list [uncovered_near $i $j] $i $j]
}
set queue [lsort -integer -decreasing -index 0 $queue]
set centres {}
while {[array size uncovered] && [llength $queue]} {
    set queue [lassign $queue head]
    lassign $head gain i j
    set gain [uncovered_near $i $j]
    if {$gain == 0} continue
    if {[llength $queue] && $gain < [lindex $queue 0 0]} {
        set position [lsearch -bisect -integer -decreasing -index 0 $queue $gain]
        set queue [linsert $queue [expr {$position + 1}] [list $gain $i $j]]
        continue
    }
    lappend centres [list [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]]
    foreach {di dj} $offsets { unset -nocomplain uncovered([expr {$i + $di}],[expr {$j + $dj}]) }
}
set band [expr {50.0 * $units}]
set keyed [lmap centre $centres { list [expr {round([lindex $centre 1] / $band)}] {*}$centre }]
set centres [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lrange $entry 1 2 }]
puts "spare plan: [expr {[llength $logic] / 2}] logic cells, [llength $centres] groups within $spare_plan_radius_um um"

# rows and sites for the first places of a group's cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
array unset row_orient
foreach row [$block getRows] { set row_orient([lindex [$row getOrigin] 1]) [$row getOrient] }

# a group: its tie net on every input, outputs open, cells in three rows around the centre, largest first
proc add_group {number centre_x centre_y} {
    global block spare_masters site_width site_height site_origin row_origin row_orient
    set prefix [format spare_%03d $number]
    set low [odb::dbNet_create $block ${prefix}_low]
    if {$low eq "NULL"} { error "net ${prefix}_low exists" }
    set cells {}
    dict for {kind master} $spare_masters {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {$inst eq "NULL"} { error "cannot create ${prefix}_$kind" }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq "INPUT"} { $iterm connect $low }
        }
        if {$kind eq "tie"} { [$inst findITerm LO] connect $low }
        $inst setDoNotTouch 1
        lappend cells [list [expr {[$master getWidth] / $site_width + 1}] $inst]
    }
    $low setDoNotTouch 1

    set centre_row [expr {round(($centre_y - $row_origin) / double($site_height) - 0.5)}]
    set lines [dict create 0 {} 1 {} -1 {}]
    set widths [dict create 0 0 1 0 -1 0]
    foreach cell [lsort -integer -decreasing -index 0 $cells] {
        set line [lindex [lsort -stride 2 -index 1 -integer $widths] 0]
        dict lappend lines $line $cell
        dict incr widths $line [lindex $cell 0]
    }
    dict for {line members} $lines {
        set y [expr {$row_origin + ($centre_row + $line) * $site_height}]
        set orient [expr {[info exists row_orient($y)] ? $row_orient($y) : "R0"}]
        set site [expr {round(($centre_x - $site_origin) / double($site_width) - [dict get $widths $line] / 2.0)}]
        foreach cell $members {
            lassign $cell width inst
            $inst setOrient $orient
            $inst setLocation [expr {$site_origin + $site * $site_width}] $y
            $inst setPlacementStatus PLACED
            incr site $width
        }
    }
    return [lmap cell $cells { lindex $cell 1 }]
}

# legal sites for the given cells alone, every other placed cell locked in place. A spare that stands in a lane region
# joins it, since legalization would otherwise push it out of the region and away from its centre.
proc legalize {moving} {
    global block
    foreach inst $moving { set new([$inst getName]) 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [info exists new([$inst getName])]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "spares joining lane regions: [join_regions $block]"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# farthest logic cell from a spare of each kind: distance, x, y. Spares sit in buckets as wide as the reach, so the
# nearest one within the reach is always in the bucket of the cell or a neighbouring one.
proc farthest_by_kind {} {
    global block logic units spare_reach_um spare_masters
    set size [expr {round($spare_reach_um * $units)}]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\d{3}_(\w+)$} [$inst getName] -> kind]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend bucket($kind,[expr {$x / $size}],[expr {$y / $size}]) $x $y
        lappend every($kind) $x $y
    }
    set neighbours {}
    foreach {x y} $logic {
        set bx [expr {$x / $size}]
        set by [expr {$y / $size}]
        set keys {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} { lappend keys [expr {$bx + $dx}],[expr {$by + $dy}] }
        }
        lappend neighbours $keys
    }
    set result {}
    foreach kind [dict keys $spare_masters] {
        set worst {0 0 0}
        foreach {x y} $logic keys $neighbours {
            set best inf
            foreach key $keys {
                if {![info exists bucket($kind,$key)]} continue
                foreach {sx sy} $bucket($kind,$key) {
                    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                    if {$distance < $best} { set best $distance }
                }
            }
            if {$best > $size} {
                foreach {sx sy} $every($kind) {
                    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                    if {$distance < $best} { set best $distance }
                }
            }
            if {$best > [lindex $worst 0]} { set worst [list $best $x $y] }
        }
        dict set result $kind $worst
    }
    return $result
}

# groups at the planned centres
set spares {}
set groups 0
foreach centre $centres {
    lappend spares {*}[add_group $groups {*}$centre]
    incr groups
}
legalize $spares

# a further group at the logic cell or row point farthest from some kind, until every kind is within reach. A cell
# on a row lies within half a bin of a row point, so all points are held to the reach less half a bin.
set logic [concat $logic $row_points]
set reach [expr {round(($spare_reach_um - $spare_plan_bin_um / 2.0) * $units)}]
set added {}
while 1 {
    set reach_by_kind [farthest_by_kind]
    set worst {0 0 0}
    dict for {kind entry} $reach_by_kind {
        if {[lindex $entry 0] > [lindex $worst 0]} { set worst $entry }
    }
    lassign $worst distance x y
    if {$distance <= $reach} break
    if {"$x $y" in $added} { error "a group at ($x, $y) leaves that cell out of reach" }
    lappend added "$x $y"
    puts [format "spare group %03d added at (%.1f, %.1f) um, %.1f um from a spare" $groups \
        [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$distance / double($units)}]]
    set group_cells [add_group $groups $x $y]
    lappend spares {*}$group_cells
    legalize $group_cells
    incr groups
}

# summary
set spare_area 0
foreach inst $spares {
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [$box getDX] * [$box getDY]}]
}
set square [expr {double($units) * $units}]
set distances [join [dict values [dict map {kind entry} $reach_by_kind {
    format "%s %.1f" $kind [expr {[lindex $entry 0] / double($units)}]
}]] ", "]
puts [format "spare groups: %d groups, %d cells, %.1f um2, %.2f%% of the standard-cell area %.1f um2; farthest logic cell\
    by kind (um): %s" $groups [llength $spares] [expr {$spare_area / $square}] \
    [expr {100.0 * $spare_area / $logic_area}] [expr {$logic_area / $square}] $distances]
