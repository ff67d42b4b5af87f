set constraint_mode func
# core_clk at 100 MHz, and crossing bounds at the share of the period that 12.0 ns is of 12.345 ns
set functional_core_period 10.0
set crossing_bound 9.7
source constraints/kidwelly_sde_timing.sdc
