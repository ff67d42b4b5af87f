[[mode]]
name = "func"
sdc = ["constraints/kidwelly_sde_100mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kidwelly_sde_100mhz_shift.sdc"]
