include = ["signoff/kidwelly_sde48.limits.toml", "signoff/kidwelly_sde_common.toml", "signoff/kidwelly_sde_modes.toml"]
design = "design48.json"

[files]
synth = "build/kidwelly_sde48/1_synth.v"
def = "build/kidwelly_sde48/6_final.def"
gds = "build/kidwelly_sde48/6_final.gds"

# the derivative built with release 1.3's revision 0x13 must fail the bench, which checks the typed 0x0020
[[fault]]
patch = "tests/faults/derivative_revision_0013.patch"
fails = "bench"

# the traceback's half level count left at the 64-level block's 32 must fail the bench
[[fault]]
patch = "tests/faults/derivative_level_constant.patch"
fails = "bench"

# a traceback started one lane group too high, at levels 48 to 55 outside the row, must fail the bench
[[fault]]
patch = "tests/faults/derivative_level_out.patch"
fails = "bench"

# census_align left at the 64-level block's 32 pad steps must fail the bench, which counts them on a census_align of its own
[[fault]]
patch = "tests/faults/derivative_pad_steps_32.patch"
fails = "bench"
