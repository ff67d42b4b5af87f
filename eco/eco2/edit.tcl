set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source eco/eco2/settings.tcl
source $::env(ECO_PLAN)
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

# every connection that changes is made here, so that the nets it touches are known
set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "net $name exists" }
    touch $net
    return $net
}

# the used spares leave their group's tie net, which keeps its other loads
set spares {}
foreach {role name} $eco2_spares {
    set inst [find_inst $name]
    if {![string match spare_* $name]} { error "$name is no spare" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 0 }
    }
    dict set spares $role $inst
}
proc spare {role} {
    global spares
    return [dict get $spares $role]
}
proc net_of {role} {
    global eco2_nets
    return [find_net [dict get $eco2_nets $role]]
}

# address above 0x05: bits 7 to 3 not all zero, or bits 2 and 1 both set
set upper [new_net u_register_ring.unknown_address_upper]
connect [spare decode_upper] A [net_of address_3]
connect [spare decode_upper] B [net_of address_upper]
connect [spare decode_upper] Y $upper
set pair [new_net u_register_ring.unknown_address_pair]
connect [spare decode_pair] A [net_of address_2]
connect [spare decode_pair] B [net_of address_1]
connect [spare decode_pair] Y $pair
set request [new_net u_register_ring.unknown_request]
connect [spare request] A1 $upper
connect [spare request] A2 $pair
connect [spare request] B1 [net_of node_request_n]
connect [spare request] Y $request

# next state: set by the request, cleared by a STATUS write with data bit 6
set bit [new_net u_register_ring.unknown_address]
set clear [new_net u_register_ring.unknown_clear_n]
connect [spare clear] A [net_of status_write]
connect [spare clear] B [net_of ring_data6]
connect [spare clear] Y $clear
set hold [new_net u_register_ring.unknown_hold]
connect [spare hold] A $bit
connect [spare hold] B $clear
connect [spare hold] X $hold
set next [new_net u_register_ring.unknown_address_next]
connect [spare next] A $request
connect [spare next] B $hold
connect [spare next] X $next

# the register on an ungated ring clock leaf, the ring reset, and in the ring chain ahead of its neighbour
set register [spare register]
connect $register D $next
connect $register CLK [net_of clock]
connect $register RESET_B [net_of reset]
connect $register SCE [net_of scan_enable]
connect $register SCD [net_of chain_in]
connect $register Q $bit
connect [find_inst $eco2_chain_after] SCD $bit

# bit 6 of a STATUS answer
set select [new_net u_register_ring.unknown_status_select]
connect [spare select] A [net_of status_address]
connect [spare select] B [net_of node_request]
connect [spare select] X $select
set answer [new_net u_register_ring.unknown_answer]
connect [spare answer] A0 [net_of answer_before]
connect [spare answer] A1 $next
connect [spare answer] S $select
connect [spare answer] X $answer
connect [find_inst $eco2_answer_register] D $answer

# revision bits that change take the other output of their own tie cell
foreach index $revision_bits_changed {
    set tie [find_inst "u_register_ring.u_revision_tie.g_bit\\\[$index\\\].u_cell"]
    set net [find_net "u_register_ring.revision\\\[$index\\\]"]
    set output [expr {($revision_value >> $index) & 1 ? "HI" : "LO"}]
    set other [expr {$output eq "HI" ? "LO" : "HI"}]
    if {[[$tie findITerm $other] getNet] ne $net} { error "revision bit $index is not on $other of its tie cell" }
    [$tie findITerm $other] disconnect
    connect $tie $output $net
}

# every used spare has left its tie net, the others and the tie nets stay kept
foreach {role inst} $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]]} { error "[$inst getName] is still tied" }
    }
}
foreach net [dict values $touched] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# the touched nets lose their wires and are routed again, every other net keeps its own
set routed 0
set listing [open $::env(ECO_NETS) w]
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr routed
    }
    puts $listing [$net getName]
}
close $listing
puts "eco2: [dict size $spares] spares used, [dict size $touched] nets touched, $routed of them had wires"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
