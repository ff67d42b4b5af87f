source flow/settings.tcl
set_thread_count $::env(THREADS)
read_lef $::env(TRIAL_TECH_LEF)
read_lef $cell_lef
read_lef $::env(ABSTRACT)

set master [[ord::get_db] findMaster $::env(DESIGN)]
set units [[ord::get_db] getDbuPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# reserved tracks that the abstract leaves open over the whole height, the notch included
set covered {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $reserved_layer} continue
    lappend covered [list [$box xMin] [$box xMax]]
}
set open_tracks {}
for {set x [expr {round($reserved_origin * $units)}]} {$x < $width} {incr x [expr {round($reserved_pitch * $units)}]} {
    set free 1
    foreach span $covered {
        if {[lindex $span 0] < $x && $x < [lindex $span 1]} { set free 0; break }
    }
    if {$free} { lappend open_tracks $x }
}
if {![llength $open_tracks]} { error "no reserved track is open over the whole height" }
set crossings [lsort -unique -integer [list [lindex $open_tracks 0] [lindex $open_tracks [expr {[llength $open_tracks] / 2}]] [lindex $open_tracks end]]]

proc obstructed {master layer x y} {
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# a top of the block's size, each pin on a notch edge led out to the top's edge, and one net on each chosen track
set half_track [expr {round($reserved_width * $units / 2)}]
set pins {}
set nets {}
foreach x $crossings {
    lappend pins [list cross_${x}_s cross_$x $reserved_layer $x 0 [list -$half_track 0 $half_track 600]]
    lappend pins [list cross_${x}_n cross_$x $reserved_layer $x $height [list -$half_track -600 $half_track 0]]
    lappend nets cross_$x {}
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set name [$mterm getName]
    set net top_[regsub -all {[][]} $name _]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half_x [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_y [expr {([$box yMax] - [$box yMin]) / 2}]
    # the pin leads out on the side where its layer is not obstructed, which on the notch edges is the notch
    set step [expr {2 * $units}]
    if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
        set y [expr {[$box yMin] > 0 && ![obstructed $master $layer $x [expr {[$box yMax] + $step}]] ? $height : 0}]
        set shape [expr {$y == 0 ? [list -$half_x 0 $half_x [expr {2 * $half_y}]] : [list -$half_x [expr {-2 * $half_y}] $half_x 0]}]
    } else {
        set x [expr {[$box xMin] > 0 && ![obstructed $master $layer [expr {[$box xMax] + $step}] $y] ? $width : 0}]
        set shape [expr {$x == 0 ? [list 0 -$half_y [expr {2 * $half_x}] $half_y] : [list [expr {-2 * $half_x}] -$half_y 0 $half_y]}]
    }
    # pins on the outer edges already lie on the top's edge
    if {$x == 0 && [$box xMin] == 0 || $x == $width && [$box xMax] == $width || $y == 0 && [$box yMin] == 0 || $y == $height && [$box yMax] == $height} continue
    lappend pins [list port_$net $net $layer $x $y $shape]
    lappend nets $net $name
}

set def_file $::env(TRIAL_DIR)/top.def
set file [open $def_file w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN trial ;\nUNITS DISTANCE MICRONS $units ;"
puts $file "DIEAREA ( 0 0 ) ( $width $height ) ;\nCOMPONENTS 1 ;\n- u_block $::env(DESIGN) + FIXED ( 0 0 ) N ;\nEND COMPONENTS"
puts $file "PINS [llength $pins] ;"
foreach pin $pins {
    lassign $pin name net layer x y shape
    lassign $shape x0 y0 x1 y1
    puts $file "- $name + NET $net + DIRECTION INPUT + USE SIGNAL + PORT + LAYER $layer ( $x0 $y0 ) ( $x1 $y1 ) + FIXED ( $x $y ) N ;"
}
puts $file "END PINS\nNETS [expr {[llength $nets] / 2}] ;"
foreach {net block_pin} $nets {
    set connections [lmap pin $pins { expr {[lindex $pin 1] eq $net ? "( PIN [lindex $pin 0] )" : [continue]} }]
    if {$block_pin ne ""} { lappend connections "( u_block $block_pin )" }
    puts $file "- $net [join $connections] + USE SIGNAL ;"
}
puts $file "END NETS\nEND DESIGN"
close $file

read_def $def_file
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal met1-$supply_layer
global_route -allow_congestion -congestion_report_file $::env(TRIAL_DIR)/congestion.rpt
detailed_route -output_drc $::env(TRIAL_DIR)/drc.rpt

# a crossing is straight when it is one wire on its track from the bottom to the top
write_def $::env(TRIAL_DIR)/routed.def
set routed [read [open $::env(TRIAL_DIR)/routed.def]]
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set violations [llength [lsearch -all [split [read [open $::env(TRIAL_DIR)/drc.rpt]] "\n"] "violation type*"]]
set congested [expr {[file exists $::env(TRIAL_DIR)/congestion.rpt] ? [llength [lsearch -all [split [read [open $::env(TRIAL_DIR)/congestion.rpt]] "\n"] "violation type*"]] : 0}]
puts "trial: [llength $open_tracks] reserved tracks open over the whole height"
foreach x $crossings {
    set wiring ""
    regexp "\n *- cross_$x \\(\[^;\]*;" $routed wiring
    set segments [regexp -all {ROUTED|NEW} $wiring]
    set straight [regexp "ROUTED $reserved_layer \\( $x \\d+ \\) \\( \\* \\d+ \\) ;" $wiring]
    puts [format "crossing at x %.2f um: %s" [expr {$x / double($units)}] [expr {$straight ? "straight on the track" : "$segments wire segments"}]]
}
puts "nets unrouted: $unrouted of [llength [$block getNets]]"
puts "global route congestion entries: $congested"
puts "router violations: $violations"
