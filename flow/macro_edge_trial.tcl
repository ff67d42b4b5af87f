set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

# netlist: the macro as the pointer store uses it, each input from a register and each read bit into one
set netlist [open $trial_dir/macro_edge_trial.v w]
puts $netlist "module macro_edge_trial (input clock, input data_in, output data_out);"
set previous data_in
set index 0
set ports {.clk0(clock) .clk1(clock)}
foreach {pin width} {csb0 1 web0 1 csb1 1 din0 32 addr0 9 wmask0 4 addr1 9} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        puts $netlist "  wire net_$index;"
        puts $netlist "  sky130_fd_sc_hd__dfxtp_1 source_$index (.CLK(clock), .D($previous), .Q(net_$index));"
        set bits [linsert $bits 0 net_$index]
        set previous net_$index
        incr index
    }
    lappend ports ".$pin\(\{[join $bits {, }]\}\)"
}
puts $netlist "  wire \[31:0\] read_data;"
for {set bit 0} {$bit < 32} {incr bit} {
    puts $netlist "  wire sink_$bit;"
    puts $netlist "  sky130_fd_sc_hd__dfxtp_1 sink_reg_$bit (.CLK(clock), .D(read_data\[$bit\]), .Q(sink_$bit));"
}
puts $netlist "  assign data_out = sink_0;"
lappend ports ".dout1(read_data)"
puts $netlist "  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro ([join $ports {, }]);"
puts $netlist "endmodule"
close $netlist

set ::env(STAGE_INPUT) $trial_dir/macro_edge_trial.v
set ::env(DESIGN) macro_edge_trial
source flow/setup.tcl
set units [$block getDbUnitsPerMicron]

# a die around one macro, with the reserved tracks and the supply grid of the block
set core_left 10.12
initialize_floorplan -site $site -die_area {0 0 840 580} -core_area [list $core_left 10.88 829.88 568.48]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set macro [$block findInst u_macro]
lassign [macro_x $macro 78.0] x touched
place_macro -macro_name u_macro -location [list [format %.3f $x] 81.60] -orientation MX -exact
$macro setPlacementStatus FIRM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
reserve_tracks $block $reserved_layer $reserved_origin $reserved_pitch $reserved_width $reserved_macro_gap
source flow/pdn.tcl
place_pins -hor_layers met3 -ver_layers met2

# placement and routing on met1 to met4
global_placement -density 0.6
detailed_placement
global_route
detailed_route -output_drc $trial_dir/drc.rpt -verbose 0
write_def $trial_dir/macro_edge_trial.def

# the used met4 pins that touch a reserved track, and how each is reached
set layer [$tech findLayer $reserved_layer]
set box [$macro getBBox]
set pins_on_tracks {}
foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $layer} continue
            set left [expr {[$box xMin] + [$geometry xMin]}]
            set right [expr {[$box xMin] + [$geometry xMax]}]
            set bottom [expr {[$box yMin] + [$box yMax] - [$box yMin] - [$geometry yMax]}]
            set top [expr {[$box yMin] + [$box yMax] - [$box yMin] - [$geometry yMin]}]
            set centre [expr {round((($left + $right) / 2.0 / $units - $reserved_origin) / $reserved_pitch) * $reserved_pitch + $reserved_origin}]
            if {$left < round(($centre + $reserved_width / 2) * $units) && $right > round(($centre - $reserved_width / 2) * $units)} {
                lappend pins_on_tracks [list [[$iterm getMTerm] getName] [[$iterm getNet] getName] $left $bottom $right $top]
            }
        }
    }
}

puts "macro at x [format %.3f $x]: [llength $pins_on_tracks] used met4 pins on reserved tracks, reserved tracks stopping $reserved_macro_gap um from its edges"

# routed shapes from the DEF: for each such pin, where its via from met3 stands against the macro's edge, and how much
# met4 of the block lies on the reserved track outside the macro; other met4 wires on reserved tracks outside the macro
set def [read [open $trial_dir/macro_edge_trial.def]]
set nets_section [string range $def [string first "\nNETS " $def] end]
set via_enclosure 0.165
set stray_wires 0
set stray_length 0.0
set access {}
foreach statement [split $nets_section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> net]} continue
    set last_x ""
    set last_y ""
    foreach {all layer_name body via} [regexp -all -inline {(?:ROUTED|NEW)\s+(met\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)[ \t]*)+)([^\s;]*)} $statement] {
        set points {}
        foreach {whole px py} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)} $body] {
            if {$px eq "*"} { set px $last_x }
            if {$py eq "*"} { set py $last_y }
            set last_x $px
            set last_y $py
            lappend points [list $px $py]
        }
        set pin [lsearch -inline -exact -index 1 $pins_on_tracks $net]
        if {$layer_name eq $reserved_layer && [llength $points] == 2} {
            lassign $points start end
            set wire_x [lindex $start 0]
            set low [expr {min([lindex $start 1], [lindex $end 1])}]
            set high [expr {max([lindex $start 1], [lindex $end 1])}]
            set outside [expr {max(0, [$box yMin] - $low) + max(0, $high - [$box yMax])}]
            set index [expr {round(($wire_x / double($units) - $reserved_origin) / $reserved_pitch)}]
            set track [expr {round(($reserved_origin + $index * $reserved_pitch) * $units)}]
            if {$outside > 0 && abs($wire_x - $track) < round(($reserved_width + 0.3) / 2 * $units)} {
                if {[llength $pin]} {
                    dict incr access "[lindex $pin 0],wire" $outside
                } else {
                    incr stray_wires
                    set stray_length [expr {$stray_length + $outside / double($units)}]
                    puts "  $net: met4 [format %.3f [expr {$outside / double($units)}]] um beyond the edge on the reserved track at x [expr {$wire_x / double($units)}]"
                }
            }
        }
        if {[llength $pin] && ([string match -nocase "*M3M4*" $via] || [string match -nocase "*via3*" $via])} {
            lassign [lindex $points end] vx vy
            lassign $pin name pin_net left bottom right top
            if {$vx > $left - $units && $vx < $right + $units} {
                set depth [expr {min($vy - [$box yMin], [$box yMax] - $vy) / double($units)}]
                if {![dict exists $access "$name,via"] || $depth > [dict get $access "$name,via"]} { dict set access "$name,via" $depth }
            }
        }
    }
}

set markers 0
if {[file exists $trial_dir/drc.rpt]} {
    set markers [regexp -all {violation type} [read [open $trial_dir/drc.rpt]]]
}
set misses 0
set miss_length 0.0
foreach pin $pins_on_tracks {
    set name [lindex $pin 0]
    if {![dict exists $access "$name,via"]} {
        puts "  $name: no via from met3 at the pin"
        incr misses
        continue
    }
    set depth [dict get $access "$name,via"]
    set wire [expr {[dict exists $access "$name,wire"] ? [dict get $access "$name,wire"] / double($units) : 0.0}]
    set outside [expr {max($wire, $via_enclosure - $depth)}]
    if {$outside > 0} {
        incr misses
        set miss_length [expr {$miss_length + $outside}]
    }
    puts "  $name: via from met3 [format %.3f [expr {abs($depth)}]] um [expr {$depth >= 0 ? {inside} : {outside}}] the macro edge, met4 [format %.3f $outside] um beyond the edge on the reserved track"
}
puts "reserved-track misses at the macro edge: $misses pins with [format %.3f $miss_length] um of met4, and $stray_wires other accesses with [format %.3f $stray_length] um"
puts "router markers: $markers"
if {$markers || [llength [lsearch -all -glob [dict keys $access] *,via]] != [llength $pins_on_tracks]} {
    puts "macro edge trial: FAIL"
    exit 1
}
puts "macro edge trial: routed clean, with the misses listed above"
