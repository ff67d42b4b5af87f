include = ["signoff/kidwelly_sde.limits.toml", "signoff/kidwelly_sde_common.toml", "signoff/kidwelly_sde_modes.toml"]
design = "release_1_1/design.json"

[files]
synth = "build/kidwelly_sde/1_synth.v"
def = "build/kidwelly_sde/6_final.def"
gds = "build/kidwelly_sde/6_final.gds"
