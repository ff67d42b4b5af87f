# the main line of the RTL, bench and model at 64 levels, which carries the function of release 1.3; its function
# checks run in CI, and its first layout will be that of the next full build of kidwelly_sde
include = ["signoff/kidwelly_sde.limits.toml", "signoff/kidwelly_sde_common.toml"]
design = "design.json"
