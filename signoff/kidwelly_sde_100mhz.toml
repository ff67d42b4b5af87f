# the speed grade of release 1.4: the same RTL, bench, pins and outline with core_clk at 10.0 ns, in constraints of
# its own
include = ["signoff/kidwelly_sde_100mhz.limits.toml", "signoff/kidwelly_sde_common.toml", "signoff/kidwelly_sde_100mhz_modes.toml"]
name = "kidwelly_sde_100mhz"
design = "design_100mhz.json"

[files]
synth = "build/kidwelly_sde_100mhz/1_synth.v"
def = "build/kidwelly_sde_100mhz/6_final.def"
gds = "build/kidwelly_sde_100mhz/6_final.gds"

# the core's quiet window after a reset cut to two cycles, which at 100 MHz can end within one ring period, must fail
# the bench
[[fault]]
patch = "tests/faults/grade_quiet_window.patch"
fails = "bench"
