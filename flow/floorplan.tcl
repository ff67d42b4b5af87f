source flow/setup.tcl
set units [$block getDbUnitsPerMicron]
set site_width 0.46
set row_step 2.72

# cell area as placed, with every flop already in its scan form
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($units)}]
set macro_height [expr {[$macro_master getHeight] / double($units)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set scan_master [[ord::get_db] findMaster [regsub {__(e?)d(f[a-z]+_\d+)$} [$master getName] {__s\1d\2}]]
    if {[regexp {__e?df[a-z]+_\d+$} [$master getName]] && $scan_master ne "NULL"} { set master $scan_master }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

# outline: an L whose notch at the top right holds the video downscaler
# taps count as cells: one tap cell in every second row every tap distance, over the rows beside the macros
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + (1.0 - $tap_share) * $macro_area) / ($utilization - $tap_share)}]
set box_area [expr {$core_area / (1.0 - $notch_share)}]
set core_width [expr {$site_width * round(sqrt($box_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_step * round($core_width / $aspect_ratio / $row_step)}]
# a block whose outline is frozen gives its core box and notch width (um); the utilization then follows the cells
set frozen_outline [expr {[info exists ::env(BLOCK_OUTLINE)] ? $::env(BLOCK_OUTLINE) : ""}]
if {[llength $frozen_outline] == 3} {
    lassign $frozen_outline core_width core_height frozen_notch_width
} elseif {[llength $frozen_outline] != 0} {
    error "BLOCK_OUTLINE must give the core width, core height and notch width: $frozen_outline"
}
# every macro is turned by 90 degrees, so its pin edges stand upright beside the reserved tracks
set turned_width $macro_height
set turned_height $macro_width
set strip_height [expr {$row_step * ceil(($output_channel + $turned_height + $row_channel + $row_height) / $row_step)}]
set notch_height [expr {$core_height - $strip_height}]
set notch_width [expr {$site_width * round($notch_share * $core_width * $core_height / $notch_height / $site_width)}]
if {[llength $frozen_outline] == 3} {
    set notch_width $frozen_notch_width
}
set margin_x $core_margin
set margin_y [expr {4 * $row_step}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set notch_left [expr {$core_right - $notch_width}]
set strip_top [expr {$core_bottom + $strip_height}]
set die_right [expr {$core_right + $margin_x}]
set die_top [expr {$core_top + $margin_y}]
puts "outline: core $core_width x $core_height um, notch $notch_width x $notch_height um, cells $cell_area um2, macros $macro_area um2"
puts [format "outline: %s, starting utilization %.3f%% (cells, taps and macros over the L-shaped core)" \
    [expr {[llength $frozen_outline] == 3 ? "frozen" : "from the cell area"}] \
    [expr {100.0 * ($cell_area + $tap_share * ($core_width * $core_height - $notch_width * $notch_height - $macro_area) + $macro_area) / ($core_width * $core_height - $notch_width * $notch_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_right 0 $die_right [expr {$strip_top + $margin_y}] [expr {$notch_left + $margin_x}] [expr {$strip_top + $margin_y}] [expr {$notch_left + $margin_x}] $die_top 0 $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $strip_top $notch_left $strip_top $notch_left $core_top $core_left $core_top]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pointer store: one row of four pairs under the ACS row, pair j (bank A and bank B macro j) under lanes 16j to 16j+15;
# bank A turned clockwise, bank B its mirror, so their read edges face each other across the pair's channel
set pairs [llength [lsearch -all -glob $macros u_pointer_store*u_bank_a*]]
set pair_pitch [expr {$reserved_pitch * round(($turned_width + $pair_channel) / $reserved_pitch)}]
set orientation {a R270 b MYR90}
set first [$block findInst [lsearch -inline -glob $macros "u_pointer_store*u_bank_a_0.*"]]
$first setOrient R270
set pointer_y [turned_macro_y $first [expr {$core_bottom + $output_channel - $supply_strap_pitch / 2}]]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set centre [expr {$core_left + ($pair + 0.5) * $core_width / $pairs}]
    set left [turned_macro_x [expr {$centre - ($pair_pitch + $turned_width) / 2}]]
    foreach bank {a b} x [list $left [format %.3f [expr {$left + $pair_pitch}]]] {
        set inst [$block findInst [lsearch -inline -glob $macros "u_pointer_store*u_bank_${bank}_$pair.*"]]
        place_macro -macro_name [$inst getName] -location [list $x $pointer_y] -orientation [dict get $orientation $bank] -exact
        $inst setPlacementStatus FIRM
        puts "macro [$inst getName] at $x $pointer_y [dict get $orientation $bank]"
    }
}

# line buffers: lower left of the top-left region, beside the row's level-0 end, read edges facing as in a pair
set left_buffer [$block findInst [lsearch -inline -glob $macros "u_census_left*"]]
$left_buffer setOrient R270
set buffer_y [turned_macro_y $left_buffer [expr {$strip_top + $census_channel}]]
set x [turned_macro_x [expr {$core_left + $left_channel}]]
foreach view {left right} turn {R270 MYR90} {
    set inst [$block findInst [lsearch -inline -glob $macros "u_census_$view*"]]
    place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation $turn -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at $x $buffer_y $turn"
    set x [format %.3f [expr {$x + $pair_pitch}]]
}

source flow/scan_insert.tcl

# the ACS row: one region per lane along the bottom of the row band, in lane order from level 0 at the left,
# and the level argmin in one region above them along the whole row
set unit_of {}
foreach inst [$block getInsts] {
    if {[regexp {^u_acs_array\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> level]} { dict set unit_of [$inst getName] lane_$level }
    if {[string match "u_level_argmin.*" [$inst getName]]} { dict set unit_of [$inst getName] argmin }
}
set levels [llength [lsearch -all -glob [lsort -unique [dict values $unit_of]] lane_*]]

# gates carry no names, so each joins the row unit that most of its named neighbours belong to, if it has no neighbour
# in another unit; the loop's compare logic reads two lanes and goes with the one it reads most
set neighbour_limit 12
for {set round 0} {$round < 8} {incr round} {
    set joined {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $unit_of $name] || [[$inst getMaster] isBlock] || [string match "u_*" $name]} continue
        set seen {}
        set other 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $neighbour_limit} continue
            foreach neighbour [$net getITerms] {
                set neighbour_name [[$neighbour getInst] getName]
                if {[dict exists $unit_of $neighbour_name]} {
                    dict incr seen [dict get $unit_of $neighbour_name]
                } elseif {[string match "u_*" $neighbour_name]} {
                    set other 1
                }
            }
        }
        if {[dict size $seen] && !$other} {
            lappend joined $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $seen] 0]
        }
    }
    if {![llength $joined]} break
    foreach {name unit} $joined { dict set unit_of $name $unit }
}
puts "row cells: [dict size $unit_of] after $round rounds"

set row_bottom [expr {$pointer_y + $turned_height + $row_channel}]
set lane_top [expr {$row_bottom + $lane_height}]
set boxes [dict create argmin [list $core_left $lane_top $core_right $strip_top]]
for {set level 0} {$level < $levels} {incr level} {
    dict set boxes lane_$level [list [expr {$core_left + $level * $core_width / $levels}] $row_bottom [expr {$core_left + ($level + 1) * $core_width / $levels}] $lane_top]
}
set members {}
dict for {name unit} $unit_of { dict lappend members $unit [$block findInst $name] }
dict for {unit box} $boxes {
    lassign $box left bottom right top
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($bottom * $units)}] [expr {round($right * $units)}] [expr {round($top * $units)}]
    set group [odb::dbGroup_create $region $unit]
    foreach inst [dict get $members $unit] { $group addInst $inst }
}
puts "row regions: $levels lanes and the argmin"

# a block whose setting asks for it keeps the traceback in the channel between the two middle pointer pairs, below
# the macros' middle, as release 1.1's placement had it. Left free, the respin's placement put the traceback's level
# and pointer registers under the row, a millimetre further from the lane select of the pointer word in its loop
if {[info exists ::env(BLOCK_TRACEBACK_REGION)] && $::env(BLOCK_TRACEBACK_REGION) eq "1"} {
    set left_macro [[$block findInst [lsearch -inline -glob $macros "u_pointer_store*u_bank_b_[expr {$pairs / 2 - 1}].*"]] getBBox]
    set right_macro [[$block findInst [lsearch -inline -glob $macros "u_pointer_store*u_bank_a_[expr {$pairs / 2}].*"]] getBBox]
    set region [odb::dbRegion_create $block traceback]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$left_macro xMax] + round($macro_halo * $units)}] [expr {round($core_bottom * $units)}] \
        [expr {[$right_macro xMin] - round($macro_halo * $units)}] [expr {round(($pointer_y + $turned_height / 2) * $units)}]
    set group [odb::dbGroup_create $region traceback]
    set traceback_cells 0
    foreach inst [$block getInsts] {
        if {[string match "u_traceback.*" [$inst getName]]} {
            $group addInst $inst
            incr traceback_cells
        }
    }

    # with BLOCK_TRACEBACK_CONE the logic in front of the level and pointer registers joins them, lane select
    # included, so that the loop stays inside the channel and only the pointer words cross the block once
    if {[info exists ::env(BLOCK_TRACEBACK_CONE)] && $::env(BLOCK_TRACEBACK_CONE) eq "1"} {
        set nets {}
        foreach inst [$block getInsts] {
            if {[regexp {^u_traceback\.(level|pointer)\[} [string map {\\ {}} [$inst getName]]]} {
                lappend nets [[$inst findITerm D] getNet]
            }
        }
        set visited [dict create]
        set cone_cells 0
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
                $group addInst $inst
                incr cone_cells
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend nets [$input getNet] }
                }
            }
        }
        puts "traceback region: $cone_cells cells of the level and pointer logic added"
        incr traceback_cells $cone_cells
    }
    puts [format "traceback region: %d cells in x %.2f to %.2f um, y %.2f to %.2f um" $traceback_cells \
        [expr {([$left_macro xMax] + round($macro_halo * $units)) / double($units)}] [expr {([$right_macro xMin] - round($macro_halo * $units)) / double($units)}] \
        $core_bottom [expr {$pointer_y + $turned_height / 2}]]
}

# rows around the macros, taps, and the reserved tracks
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
set obstructions [reserve_tracks $block $reserved_layer $reserved_origin $reserved_pitch $reserved_width $reserved_macro_gap]
puts "reserved met4 tracks: $obstructions obstructions"

source flow/pdn.tcl
source flow/pins.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
