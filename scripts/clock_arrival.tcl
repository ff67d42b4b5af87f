source flow/settings.tcl
set_thread_count $::env(THREADS)

# final layout at the slow corner, macros by their typical view
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $::env(LAYOUT)
set clock_tree_built 1
read_sdc $::env(SDC)

# with a factor, the couplings are read at that share of their value; without one, at full value
if {[info exists ::env(COUPLING_FACTOR)] && $::env(COUPLING_FACTOR) ne ""} {
    read_spef -coupling_reduction_factor $::env(COUPLING_FACTOR) $::env(SPEF)
} else {
    read_spef $::env(SPEF)
}
set_propagated_clock [all_clocks]
unset_timing_derate
# the arrivals are read as properties, which do not bring the timing up to date themselves
report_worst_slack -max -digits 3

# arrival and slew of both edges at every pin of the clock nets, late side
set block [ord::get_db_block]
set table [open $::env(OUT) w]
puts $table [join {net pin direction master arrival_rise_ns arrival_fall_ns slew_rise_ns slew_fall_ns} \t]
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || [get_property [get_cells -of_objects $pin] liberty_cell] eq ""} continue
        set row [list [$net getName] [get_full_name $pin] [expr {[$iterm isOutputSignal] ? "out" : "in"}] [[[$iterm getInst] getMaster] getName]]
        foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} { lappend row [get_property $pin $property] }
        puts $table [join $row \t]
    }
}
close $table

# registers of core_clk: edge-triggered, macros left out
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} { error "no register of core_clk has an arrival" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
puts [format "clock nets %d" $clock_nets]
puts [format "core_clk registers %d, mean arrival %.4f ns, earliest %.4f ns, latest %.4f ns, skew %.4f ns" \
    [llength $arrivals] $mean $low $high [expr {$high - $low}]]
