source flow/setup.tcl
set report [open $::env(REPORT_FILE) w]
estimate_parasitics -placement

with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 }
with_output_to_variable hold { report_checks -path_delay min -group_path_count 3 -digits 3 }
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
puts $report "placed timing, [file tail $::env(FLOW_SDC)], ss_100C_1v60, ideal clocks"
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_design_area
}
puts $report $summary
puts $report $paths
puts $report $hold
puts $report $limits
close $report
