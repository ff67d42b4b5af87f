# release 1.4 of kidwelly_sde: the main line at 64 levels, which carries the function of release 1.3 and REVISION
# 0x14, laid out afresh in release 1.1's outline
include = ["signoff/kidwelly_sde.limits.toml", "signoff/kidwelly_sde_common.toml", "signoff/kidwelly_sde_modes.toml"]
design = "design.json"

[files]
synth = "build/kidwelly_sde_main/1_synth.v"
def = "build/kidwelly_sde_main/6_final.def"
gds = "build/kidwelly_sde_main/6_final.gds"

# the 64-level block built with release 1.3's revision must fail the bench, which checks the typed 0x0014
[[fault]]
patch = "tests/faults/main_revision_0013.patch"
fails = "bench"
