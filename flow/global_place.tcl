source flow/setup.tcl

# first placement by timing, with the scan inputs still open
set placement_density 0.60
global_placement -timing_driven -density $placement_density
puts "cells joining lane regions: [join_regions $block]"

# chains by location, then placement again from there
source flow/scan_stitch.tcl
global_placement -incremental -density $placement_density
puts "cells joining lane regions: [join_regions $block]"

# supplies of the cells that placement added
global_connect
source flow/flow_checks.tcl
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
