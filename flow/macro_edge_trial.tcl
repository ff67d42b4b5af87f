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

# a die around one turned macro, with the reserved tracks and the supply grid of the block
set core_left 10.12
set core_bottom 10.88
set core_right [expr {$core_left + 1350 * 0.46}]
set core_top [expr {$core_bottom + 320 * 2.72}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$core_right + $core_left}] [expr {$core_top + $core_bottom}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# write control up, write data on the left edge, read data on the right edge
set macro [$block findInst u_macro]
set orientation $::env(TRIAL_ORIENTATION)
set x [turned_macro_x 100.0]
$macro setOrient $orientation
set y [turned_macro_y $macro 100.0]
place_macro -macro_name u_macro -location [list $x $y] -orientation $orientation -exact
$macro setPlacementStatus FIRM
puts "macro at $x $y $orientation"
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
puts "reserved met4 tracks: [reserve_tracks $block $reserved_layer $reserved_origin $reserved_pitch $reserved_width $reserved_macro_gap] obstructions"
source flow/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
place_pins -hor_layers met3 -ver_layers met2

# placement and routing on met1 to met4
global_placement -density 0.6
detailed_placement
global_route
detailed_route -output_drc $trial_dir/drc.rpt -verbose 0
write_def $trial_dir/macro_edge_trial.def

set markers 0
if {[file exists $trial_dir/drc.rpt]} {
    set markers [regexp -all {violation type} [read [open $trial_dir/drc.rpt]]]
}
puts "router markers: $markers"
if {$markers} {
    puts "macro edge trial: FAIL"
    exit 1
}
