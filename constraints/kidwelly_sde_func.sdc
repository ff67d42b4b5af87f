set constraint_mode func
source constraints/kidwelly_sde_timing.sdc
