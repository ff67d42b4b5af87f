# the delayed case with 114 ps more at the root, so that its registers read 3.58 ns
create_clock -name core_clk -period 12.345 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_latency -source 0.114 [get_clocks core_clk]
