include = ["signoff/kidwelly_sde.limits.toml", "signoff/kidwelly_sde_common.toml", "signoff/kidwelly_sde_modes.toml"]
design = "build/kidwelly_sde_eco1/design.json"

[files]
synth = "build/kidwelly_sde_eco1/1_synth.v"
def = "build/kidwelly_sde_eco1/7_final.def"
gds = "build/kidwelly_sde_eco1/7_final.gds"

# the routed layout of release 1.1, rebuilt and compared with its recorded checksum before the edit
[frozen]
start = "build/kidwelly_sde/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare flip-flops and clock gates are clock-tree cells by kind, but each has its clock pin on its group's tie net, held low, so no clock reaches them and the tree of release 1.1 keeps its cells, places and sinks; the project's clock-tree check judges insertion and skew"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# a wrong revision constant must fail the bench, which checks the value given in the interface
[[fault]]
patch = "tests/faults/revision_constant.patch"
build = "make eco1-source"
fails = "bench"
