set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source eco/eco1/settings.tcl
source $::env(ECO_PLAN)
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# ring registers by their names in the netlist of release 1.1
proc ring_register {name} {
    global block
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} { error "no register $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin has no net" }
    return $net
}

proc register_q {name} {
    return [pin_net [ring_register $name] Q]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $iterm connect $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block [escaped $name]]
    if {$net eq "NULL"} { error "net $name exists" }
    return $net
}

proc new_cell {name master_name} {
    global block created
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    if {$inst eq "NULL"} { error "cannot create $name" }
    dict set created $name $inst
    return $inst
}

# a new logic cell starts at the mean place of the cells on its nets, and detailed placement then finds it a site
proc place_among_neighbours {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            set box [$neighbour getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} { error "[$inst getName] has no placed neighbour" }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
}

# fill cells that give way, then the spares at their places from the plan
global_route -start_incremental
foreach name $eco_fill_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match *__fill_* [[$inst getMaster] getName]]} { error "$name is not a fill cell" }
    odb::dbInst_destroy $inst
}
set created {}
foreach {name master_name x y orient} $eco_cells {
    set inst [new_cell $name $master_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
puts "eco: [dict size $created] spares placed, [llength $eco_fill_removed] fill cells removed"
foreach {name master_name} $revision_cells { new_cell $name $master_name }

# revision bits, each from its own tie cell
set revision_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [dict get $created u_register_ring.u_revision_tie.g_bit\[$bit\].u_cell]
    set output [expr {($revision_value >> $bit) & 1 ? "HI" : "LO"}]
    set net [new_net u_register_ring.revision\[$bit\]]
    connect $tie $output $net
    lappend revision_bits $net
}

# a request to this node for address 0x05: the decode of the RTL's node request, and the address
set first_valid [ring_register {u_register_ring.first_valid$_DFF_PP0_}]
set first_start [ring_register {u_register_ring.first_start$_DFF_P_}]
set ring_in_valid [pin_net $first_valid D]
set ring_in_start [pin_net $first_start D]
proc third_data {bit} { register_q "u_register_ring.third_data\[$bit\]\$_DFF_P_" }
proc address {bit} { register_q "u_register_ring.second_data\[$bit\]\$_DFF_P_" }
set decode [list \
    u_register_ring.eco1_request_valid {A B C D} [list [register_q {u_register_ring.third_valid$_DFF_PP0_}] \
        [register_q {u_register_ring.second_valid$_DFF_PP0_}] [pin_net $first_valid Q] $ring_in_valid] X \
    u_register_ring.eco1_request_node {A B C D} [list [register_q {u_register_ring.third_start$_DFF_P_}] \
        [third_data 4] [third_data 2] [third_data 0]] X \
    u_register_ring.eco1_request_clear {A_N B_N C D} [list [third_data 6] [third_data 5] [address 2] [address 0]] X \
    u_register_ring.eco1_request_low {A B C D} [list [third_data 3] [third_data 1] \
        [register_q {u_register_ring.second_start$_DFF_P_}] [pin_net $first_start Q]] Y \
    u_register_ring.eco1_address_high {A B C D} [list $ring_in_start [address 7] [address 6] [address 5]] Y \
    u_register_ring.eco1_address_low {A B C} [list [address 4] [address 3] [address 1]] Y]
set touched {}
set terms {}
foreach {name pins nets output} $decode {
    set inst [dict get $created $name]
    foreach pin $pins net $nets {
        connect $inst $pin $net
        dict set touched [$net getName] $net
    }
    set net [new_net [string map {eco1_ revision_} $name]]
    connect $inst $output $net
    lappend terms $net
}
set request_all [dict get $created u_register_ring.eco1_request_all]
foreach pin {A B C D} net [lrange $terms 0 3] { connect $request_all $pin $net }
set request_all_net [new_net u_register_ring.revision_request]
connect $request_all X $request_all_net
set select [dict get $created u_register_ring.eco1_revision_select]
set select_net [new_net u_register_ring.revision_select]
foreach pin {A B C} net [list $request_all_net {*}[lrange $terms 4 5]] { connect $select $pin $net }
connect $select X $select_net

# each bit of the answer's low byte: the old next state, or the revision bit on a read of 0x05
for {set bit 0} {$bit < 8} {incr bit} {
    set register [ring_register "u_register_ring.first_data\[$bit\]\$_DFF_P_"]
    set old [pin_net $register D]
    set read [dict get $created u_register_ring.eco1_revision_read\[$bit\]]
    [$register findITerm D] disconnect
    connect $read A1 $select_net
    connect $read A2 [lindex $revision_bits $bit]
    connect $read B1 $old
    set net [new_net u_register_ring.revision_read\[$bit\]]
    connect $read X $net
    connect $register D $net
    dict set touched [$old getName] $old
}

# the revision cells in the order of their connections, then legal sites for them alone
foreach name {
    u_register_ring.eco1_request_valid u_register_ring.eco1_request_node u_register_ring.eco1_request_clear
    u_register_ring.eco1_request_low u_register_ring.eco1_address_high u_register_ring.eco1_address_low
    u_register_ring.eco1_request_all u_register_ring.eco1_revision_select
} { place_among_neighbours [dict get $created $name] }
for {set bit 0} {$bit < 8} {incr bit} {
    place_among_neighbours [dict get $created u_register_ring.eco1_revision_read\[$bit\]]
    set tie [dict get $created u_register_ring.u_revision_tie.g_bit\[$bit\].u_cell]
    $tie setLocation {*}[[dict get $created u_register_ring.eco1_revision_read\[$bit\]] getLocation]
    $tie setPlacementStatus PLACED
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $created [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "cells joining lane regions: [join_regions $block]"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach {name master_name} $revision_cells { [dict get $created $name] setPlacementStatus FIRM }

# spare groups: every input on the group's low tie, outputs open, kept through every repair
for {set group 0} {$group < $eco_groups} {incr group} {
    set prefix [format spare_%03d $group]
    set tie [dict get $created ${prefix}_tie]
    set low [new_net ${prefix}_low]
    connect $tie LO $low
    foreach {kind master_name} $spare_kinds {
        set inst [dict get $created ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq "INPUT"} { $iterm connect $low }
        }
        $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
}

# nets with new loads lose their wires and are routed again with the new nets
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets of release 1.1 routed again"
global_connect
puts "clock trunk nets: [keep_clock_layers $block $clock_layers]"
global_route -end_incremental -congestion_report_file $reports/7_edit_congestion.rpt
detailed_route -output_drc $reports/7_edit_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antenna_violations [check_antennas -report_file $reports/7_edit_antenna.rpt]

filler_placement [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__fill_ $size }]
global_connect
check_placement -verbose
report_design_area
puts "antenna violations: $antenna_violations"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
