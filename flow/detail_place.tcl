source flow/setup.tcl

# limits, then legal sites, twice: legalization moves some repair buffers away from their nets
foreach pass {1 2} {
    estimate_parasitics -placement
    repair_design
    puts "cells joining lane regions: [join_regions $block]"
    detailed_placement
}
optimize_mirroring
check_placement -verbose
set legal_placement 1

# supplies of the cells that placement added
global_connect
source flow/flow_checks.tcl
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
