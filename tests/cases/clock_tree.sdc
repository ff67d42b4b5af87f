create_clock -name core_clk -period 12.345 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
