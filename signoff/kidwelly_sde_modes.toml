[[mode]]
name = "func"
sdc = ["constraints/kidwelly_sde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kidwelly_sde_shift.sdc"]
