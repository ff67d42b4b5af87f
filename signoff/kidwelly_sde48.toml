include = ["signoff/kidwelly_sde48.limits.toml", "signoff/kidwelly_sde_common.toml"]
design = "design48.json"

[files]
synth = "build/kidwelly_sde48/1_synth.v"
def = "build/kidwelly_sde48/6_final.def"
gds = "build/kidwelly_sde48/6_final.gds"
