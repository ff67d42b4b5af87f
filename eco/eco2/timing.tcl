set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source $::env(ECO_PLAN)

foreach {corner rc} {slow max fast min} { read_spef -corner $corner $::env(SPEF_STEM).$rc.spef }
puts "eco2 timing: core_clk mean arrival [format %.3f [mean_clock_arrival core_clk slow]] ns"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every path through a used spare, at both corners, setup and hold
set failures {}
foreach {role name} $eco2_spares {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [string map {\\ {}} $name]/[[$iterm getMTerm] getName]]
        foreach delay {max min} {
            set path [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] 0]
            if {$path eq ""} { lappend failures "$name: no $delay path"; continue }
            set slack [get_property $path slack]
            puts [format "eco2 %s %s %s slack %.3f ns" $role $name $delay $slack]
            if {$slack < 0} { lappend failures "$name: $delay slack $slack" }
        }
    }
}
set register [string map {\\ {}} [dict get $eco2_spares register]]
foreach input {D SCD} {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -to [get_pins $register/$input] -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} { lappend failures "$register/$input: no $delay path"; continue }
        set slack [get_property $path slack]
        puts [format "eco2 register %s/%s %s slack %.3f ns" $register $input $delay $slack]
        if {$slack < 0} { lappend failures "$register/$input: $delay slack $slack" }
    }
}
report_checks -through [get_pins [string map {\\ {}} [dict get $eco2_spares register]]/Q] -path_delay min -format full_clock_expanded \
    -fields {slew capacitance} -digits 3
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} { lappend failures "the layout misses timing" }

# metal and spare buffers are the only repair, so a miss stops the flow here for a scripted fix
if {[llength $failures]} {
    foreach failure $failures { puts "eco2 miss: $failure" }
    error "eco2 timing: [llength $failures] misses"
}
puts "eco2 timing: met"
