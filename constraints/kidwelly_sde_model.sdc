set constraint_mode func
set port_drivers 0
source constraints/kidwelly_sde_timing.sdc
