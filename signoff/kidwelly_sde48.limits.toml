# Kidwelly-SDE derivative kidwelly_sde48 (48 disparity levels, eight SRAMs) sign-off limits, from the specification's targets.
# ss_100C_1v60 with 5% OCV for setup, hold also at ff_n40C_1v95 (the kit's default corners).
kind = "block"
kit = "sky130hd"
# ceiling: twice the 26,000 cells planned at 48 levels (35,000 scaled by the level count)
cells = 52000

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 12.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.345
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

# outline at RTL freeze: 45% starting utilization of the frozen 48-level netlist over the L-shaped core,
# 1.6:1 bounding box, die box of 3,511.18 x 2,203.20 um = 7,735,832 um2 (specification, Derivative, RTL freeze),
# within half a percent for the site and row grid; the figure counts the bounding box, notch included
[[goal]]
figure = "die_area_um2"
min = 7697000
max = 7775000
