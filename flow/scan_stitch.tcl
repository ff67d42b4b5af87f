# chains by location: eight on core_clk and one on ring_clk, each in a serpentine order of bands across the die
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_1"} { lappend scan_flops $inst }
}

# the clock port behind each flop, through buffers, inverters and clock gates
proc clock_source {iterm} {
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

# a first synchronizer stage takes its data straight from a register of the other clock, or from a constant
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? 1 : [continue]} }]] == 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { return 1 }
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL" && [$driver findITerm SCD] ne "NULL" && [clock_source $clock] ne $domain} { return 1 }
    }
    return 0
}

set by_domain [dict create core_clk {} ring_clk {}]
foreach inst $scan_flops {
    set domain [clock_source [$inst findITerm CLK]]
    if {![dict exists $by_domain $domain]} { error "scan flop [$inst getName] has no clock port behind it ($domain)" }
    dict lappend by_domain $domain $inst
}

set band_height 40.0
set units [$block getDbUnitsPerMicron]
set chain_index 0
foreach {domain chains} [list core_clk $chains_core ring_clk $chains_ring] {
    set ordered {}
    foreach inst [dict get $by_domain $domain] {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $units))}]
        lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
    set count [llength $ordered]
    set length [expr {int(ceil(double($count) / $chains))}]
    if {$length > $chain_limit} { error "$domain: $count flops need chains of $length, over $chain_limit" }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        # never end a chain on a synchronizer's first stage, whose output would then drive the scan port too
        set end [expr {[llength $members] - 1}]
        set last $end
        while {$last >= 0 && [first_stage [lindex $members $last] $domain]} { incr last -1 }
        if {$last < 0} { error "chain $chain_index holds only first synchronizer stages" }
        if {$last != $end} { set members [concat [lreplace $members $last $last] [list [lindex $members $last]]] }

        set port [$block findBTerm "scan_in\[$chain_index\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $port connect $previous
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]__scan_out"]
                $output connect $previous
            }
        }

        # the scan output port leaves its tie cell for the chain's last flop
        set port [$block findBTerm "scan_out\[$chain_index\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tied ne "NULL" && [$tied getBTermCount] == 0 && [$tied getITermCount] <= 1} {
            set ties [lmap iterm [$tied getITerms] { $iterm getInst }]
            odb::dbNet_destroy $tied
            foreach tie $ties {
                if {[llength [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]} }]] == 0} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        puts "chain $chain_index on $domain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
        incr chain_index
    }
}
