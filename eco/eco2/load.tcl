# the spliced layout as the ECO's database, with the keep flags of the spares that the layout file does not carry
source eco/eco2/read_layout.tcl
source $::env(ECO_PLAN)

set used {}
foreach {role name} $eco2_spares { dict set used $name $role }
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $used $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}
puts "eco2: $kept unused spares kept"

set antenna_violations [check_antennas -report_file $::env(REPORTS)/7_2_route_antenna.rpt]
puts "antenna violations: $antenna_violations"
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
