# the nets whose connections changed are routed in a scratch copy of the edited layout, where every other net is a
# special net whose wires are fixed shapes, so that the router moves none of them
source eco/eco2/read_layout.tcl

set changed {}
set listing [open $::env(ECO_NETS)]
foreach name [split [string trim [read $listing]] "\n"] { dict set changed $name 1 }
close $listing

# held nets: their wires as special wires, shape for shape
set held_nets {}
set boxes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} { error "[$net getName] changed but kept its wires" }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "eco2 route: [llength $held_nets] nets held as $boxes special shapes, [dict size $changed] nets to route"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(REPORTS)/7_2_route_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS)/7_2_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# only the routed nets leave this copy, so the held ones drop their stand-in shapes
foreach net $held_nets {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $::env(STAGE_OUTPUT)
