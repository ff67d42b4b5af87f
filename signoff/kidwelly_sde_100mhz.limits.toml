# Kidwelly-SDE speed grade kidwelly_sde_100mhz (64 levels, ten SRAMs, core_clk at 100 MHz) sign-off limits,
# from the specification's targets.
# ss_100C_1v60 with 5% OCV for setup, hold also at ff_n40C_1v95 (the kit's default corners).
kind = "block"
kit = "sky130hd"
# ceiling: twice the planned 35,000 cells
cells = 70000

[limits]
ir_drop_pct = 2.5

[power]
# 8 mW per SRAM at 81 MHz, scaled to 100 MHz
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 9.9

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
# crossing bounds at most one core period
max_delay_ns = 10.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# scan shift, 20 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# video input from the downscaler in the notch
[[timing.port]]
name = ["vid_*"]
modes = ["func"]
input_ns = [0.0, 4.9]

# disparity output to the renderer across the chip
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
output_ns = [0.0, 6.2]
load_ff = 20.0

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# every other port and mode, scan shift included
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# throughput, one column per cycle
[[goal]]
figure = "bench_max_cycles_per_column"
max = 1.0

# a line's first disparity at most 48 cycles after its last pixel pair
[[goal]]
figure = "bench_max_output_latency"
max = 48

# release 1.4's outline, so the grade drops into the same place at the chip top: die of 9,685,369 um2
# (specification, RTL freeze), within half a percent for the site and row grid
[[goal]]
figure = "die_area_um2"
min = 9640000
max = 9730000
