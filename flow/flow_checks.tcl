# every endpoint is constrained
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
puts $unconstrained
if {[regexp {unconstrained} $unconstrained]} { error "unconstrained endpoints" }

# every supply pin on its net, and each net joined
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [dict get {POWER VDD GROUND VSS} $type]
        if {$net eq "NULL" || [$net getName] ne $wanted} { error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
    }
}
# cells reach the rails only once they stand on legal sites
if {[info exists legal_placement]} {
    check_power_grid -net VDD
    check_power_grid -net VSS
} else {
    check_power_grid -net VDD -floorplanning
    check_power_grid -net VSS -floorplanning
}

# macros placed, fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
    foreach other $macro_boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { error "macro [$inst getName] overlaps $name" }
    }
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "flow checks: constraints, supplies and [llength $macro_boxes] macros clean"
