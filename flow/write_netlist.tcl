source flow/setup.tcl
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST)
