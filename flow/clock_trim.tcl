set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

# the ECO stage's routing, extracted: it set the root delay before its own repair and routing, which move the mean
# arrival by up to 0.07 ns
foreach {corner rc} {slow max fast min} { read_spef -corner $corner $::env(SPEF_STEM).$rc.spef }
read_sdc $::env(FLOW_SDC)
set chain [lmap inst [$block getInsts] { expr {[string match core_clk_delay_* [$inst getName]] ? $inst : [continue]} }]
set arrival_before [mean_clock_arrival core_clk slow]
set masters_before [lmap inst $chain { [$inst getMaster] getName }]
puts [format "clock trim before: root delay {%s}, core_clk mean arrival %.3f ns" $masters_before $arrival_before]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental

# masters of the chain chosen again on the extracted routing. With no chain, the size of the tree's root inverter is
# chosen first, and then one delay cell beside the clock pin is tried; each is kept only if it brings the mean arrival
# nearer the aim
set root_delay_cells [lmap cell {
    clkdlybuf4s50_1 clkdlybuf4s50_2 clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s18_1 clkdlybuf4s18_2
    clkdlybuf4s15_1 clkdlybuf4s15_2 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 buf_8 buf_16
} { string cat sky130_fd_sc_hd__ $cell }]
set root_inverter_cells [lmap cell {inv_4 inv_6 inv_8 inv_12 inv_16 clkinv_4 clkinv_8 clkinv_16} { string cat sky130_fd_sc_hd__ $cell }]
foreach inst $chain { $inst setDoNotTouch 0 }
set inserted 0
set root NULL
set root_before ""
if {[llength $chain]} {
    set arrival [tune_root_delay $chain $clock_insertion $root_delay_cells]
} else {
    set loads [lmap iterm [[$block findNet core_clk] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] getName] in $root_inverter_cells} {
        set root [lindex $loads 0]
        set root_before [[$root getMaster] getName]
        set arrival [tune_root_delay [list $root] $clock_insertion $root_inverter_cells]
        puts [format "clock trim: tree root %s %s -> %s, mean arrival %.3f ns" [$root getName] $root_before [[$root getMaster] getName] $arrival]
    } else {
        set arrival $arrival_before
    }
    set arrival_root $arrival
    set units [$block getDbUnitsPerMicron]
    set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set location [list [expr {[$pin_box xMin] / double($units) + 5.0}] [expr {[$pin_box yMin] / double($units) - 10.0}]]
    set inst [insert_buffer -net core_clk -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location $location \
        -buffer_name core_clk_delay_0 -net_name core_clk_delay_0]
    set chain [list [$block findInst [get_full_name $inst]]]
    set inserted 1
    set arrival [tune_root_delay $chain $clock_insertion $root_delay_cells]
    puts [format "clock trim: delay cell %s, mean arrival %.3f ns" [[[lindex $chain 0] getMaster] getName] $arrival]
    if {abs($arrival - $clock_insertion) >= abs($arrival_root - $clock_insertion)} {
        remove_buffers [list [[lindex $chain 0] getName]]
        set chain {}
        set arrival $arrival_root
    }
}
foreach inst $chain { $inst setDoNotTouch 1 }
set masters [lmap inst $chain { [$inst getMaster] getName }]
puts [format "clock trim after: root delay {%s}, core_clk mean arrival %.3f ns (estimate on the old wires)" $masters $arrival]
if {$root ne "NULL"} { lappend chain $root }

# the chain and the root are legalized with every other cell locked, and the clock pin's net and their nets are routed
# again
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $chain} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set touched [list [$block findNet core_clk]]
foreach inst $chain {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} { lappend touched $net }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "clock trim: nets routed again: [lmap net $touched { $net getName }]"
puts "clock trunk nets: [keep_clock_layers $block $clock_layers]"
global_route -end_incremental
detailed_route -output_drc $reports/7_trim_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antenna_violations [check_antennas -report_file $reports/7_trim_antenna.rpt]
puts "antenna violations: $antenna_violations"
filler_placement [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__fill_ $size }]
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
