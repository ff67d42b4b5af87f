include = ["signoff/kidwelly_sde.limits.toml", "signoff/kidwelly_sde_common.toml", "signoff/kidwelly_sde_modes.toml"]
design = "build/kidwelly_sde_eco2/design.json"

[files]
synth = "build/kidwelly_sde_eco2/1_synth.v"
def = "build/kidwelly_sde_eco2/7_final.def"
gds = "build/kidwelly_sde_eco2/7_final.gds"

# the routed layout of release 1.2, rebuilt and compared with its recorded checksum before the edit
[frozen]
start = "build/kidwelly_sde_eco1/7_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_112_flop_reset"]
reason = "the spare flip-flop that holds STATUS bit 6 moves its clock pin from its group's tie net to an ungated ring_clk leaf net, so it joins the ring clock's tree as a sink; no other cell of the tree, its places or its sinks change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the revision constant of release 1.2 must fail the bench, which checks the value given in the interface
[[fault]]
patch = "tests/faults/revision_unchanged.patch"
build = "make eco2-source"
fails = "bench"

# the unknown-address flip-flop on the register gate, which a read does not open, must fail the bench
[[fault]]
patch = "tests/faults/unknown_address_gated.patch"
build = "make eco2-source"
fails = "bench"
