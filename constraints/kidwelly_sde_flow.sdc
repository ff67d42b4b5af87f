set constraint_mode flow
source constraints/kidwelly_sde_timing.sdc
