source flow/settings.tcl
set_thread_count $::env(THREADS)
read_liberty $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $sram_lib

# the block's top, which the wrapper instantiates and the view must define
set top $::env(DESIGN)
set work $::env(CHECK_DIR)
file mkdir $work
set wrapper $work/wrapper.v
set block_figures $work/block.txt

# compared ports and their clocks
set compared {
    vid_valid core_clk
    vid_left[7] core_clk
    disp_valid core_clk
    disp_value[0] core_clk
    ring_in_valid ring_clk
    ring_in_data[0] ring_clk
    ring_out_valid ring_clk
    ring_out_data[0] ring_clk
}

# a port's arc is read as slack at zero port delay and without uncertainty, so setup and hold read as the view's
# constraints and the output slacks as its clock-to-output delays
proc port_arcs {compared} {
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold 0.0 [all_clocks]
    foreach {name clock} $compared {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
        }
    }
    set arcs {}
    foreach {name clock} $compared {
        set port [get_ports $name]
        set period [get_property [get_clocks $clock] period]
        if {[get_property $port direction] eq "input"} {
            set late [find_timing_paths -from $port -path_delay max -group_path_count 1]
            set early [find_timing_paths -from $port -path_delay min -group_path_count 1]
        } else {
            set late [find_timing_paths -to $port -path_delay max -group_path_count 1]
            set early [find_timing_paths -to $port -path_delay min -group_path_count 1]
        }
        if {[llength $late] != 1 || [llength $early] != 1} {
            error "$name: no timed path at both ends"
        }
        # seconds to ns
        set late_slack [expr {[[lindex $late 0] slack] * 1e9}]
        set early_slack [expr {[[lindex $early 0] slack] * 1e9}]
        if {[get_property $port direction] eq "input"} {
            dict set arcs "$name setup" [expr {$period - $late_slack}]
            dict set arcs "$name hold" [expr {-$early_slack}]
        } else {
            dict set arcs "$name clock-to-output max" [expr {$period - $late_slack}]
            dict set arcs "$name clock-to-output min" $early_slack
        }
    }
    return $arcs
}

if {$::env(CHECK_SIDE) eq "block"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_db $::env(STAGE_INPUT)
    read_spef $::env(SPEF)
    set clock_tree_built 1
    read_sdc $::env(MODEL_SDC)

    # wrapper netlist around the view, with the block's own ports
    set block [ord::get_db_block]
    if {[$block getName] ne $top} {
        puts "CHECK model_check FAIL: the layout's top is [$block getName], not $top"
        exit 1
    }
    set directions {}
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bus $name
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        }
        dict set directions $bus [string tolower [$bterm getIoType]]
    }
    set names [lsort [dict keys $directions]]
    set declarations {}
    set connections {}
    foreach bus $names {
        set range ""
        if {[dict exists $bits $bus]} {
            set range "\[[tcl::mathfunc::max {*}[dict get $bits $bus]]:[tcl::mathfunc::min {*}[dict get $bits $bus]]\] "
        }
        lappend declarations "  [dict get $directions $bus] ${range}$bus;"
        lappend connections "    .$bus\($bus\)"
    }
    set file [open $wrapper w]
    puts $file "module ${top}_wrapper ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $top u_block (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file

    set arcs [port_arcs $compared]
    set file [open $block_figures w]
    puts $file $arcs
    close $file
} else {
    # the view must define the block's top and no other cell, or the wrapper would link a black box
    set file [open $::env(MODEL)]
    set view_cells {}
    foreach {line name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)} [read $file]] {
        lappend view_cells $name
    }
    close $file
    if {$view_cells ne [list $top]} {
        puts "CHECK model_check FAIL: the view defines the cells {$view_cells}, not $top"
        exit 1
    }
    read_liberty $::env(MODEL)
    read_verilog $wrapper
    link_design ${top}_wrapper
    set instance [get_cells u_block]
    set linked [get_lib_cells -quiet -of_objects $instance]
    if {[llength $linked] != 1 || [get_name $linked] ne $top} {
        puts "CHECK model_check FAIL: u_block is not linked to the view's cell $top"
        exit 1
    }
    set clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    set arcs [port_arcs $compared]

    set file [open $block_figures]
    set block_arcs [read $file]
    close $file
    set largest 0.0
    puts [format "%-36s %9s %9s %9s" "arc at $::env(CORNER) (ns)" view block difference]
    dict for {arc view} $arcs {
        set measured [dict get $block_arcs $arc]
        set difference [expr {$view - $measured}]
        set largest [expr {max($largest, abs($difference))}]
        puts [format "%-36s %9.3f %9.3f %+9.3f" $arc $view $measured $difference]
    }
    puts [format "largest difference %.3f ns" $largest]
    puts [format "FIGURE model_check_largest_difference %s %.3f ns, view of cell %s" $::env(CORNER) $largest $top]
}
