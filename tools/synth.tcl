# arguments: top, file list, constraints, output folder
lassign $argv top file_list sdc_file out_dir
source flow/settings.tcl
set_thread_count $::env(THREADS)

read_liberty -dont_use $::env(DONT_USE_CELLS) $slow_lib
read_liberty $sram_lib
read_lef $tech_lef $cell_lef $sram_lef

# registers pair by name with the RTL, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [lsearch -all -inline -not [split [string trim [read [open $file_list]]] "\n"] {}]
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
# the define that chooses the block
foreach name [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
    read_rtl -define $name
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# a period below the clock's leaves room for the wires of the row and its broadcast
if {$::env(SYNTH_PERIOD) ne ""} {
    synthesize -goal $::env(SYNTH_GOAL) -period $::env(SYNTH_PERIOD) -stages $out_dir/stages
} else {
    synthesize -goal $::env(SYNTH_GOAL) -stages $out_dir/stages
}
report_results
report_checks -path_count 5
report_cell_usage

write_netlist $out_dir/1_synth.v
write_cell_counts -netlist $out_dir/1_synth.v -top $top -macro_lib $sram_lib $out_dir/1_synth.cells.txt
