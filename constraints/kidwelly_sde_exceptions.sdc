# crossing bound of at most one core period, which a block's mode file can set
if {![info exists crossing_bound]} {
    set crossing_bound 12.0
}

# resets
# core_rst_n is asserted asynchronously and released through its synchronizer, or directly in test mode, so it is bounded from its pin with no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: the release is synchronized, so no hold check
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is asserted asynchronously and released through its synchronizer, or directly in test mode, so it is bounded from its pin with no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n: the release is synchronized, so no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# ring_clk to core_clk
set request_sync [get_pins u_register_ring.u_request_sync.first_stage*/D]
# the settings request enters the core through a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# settings request: the second stage settles it, so no hold check
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync
set transfer [get_cells u_register_ring.transfer_*]
# the transfer register is loaded a ring period before the request rises and holds until the acknowledge, so the core captures it settled
set_max_delay $crossing_bound -ignore_clock_latency -from $transfer -to [get_clocks core_clk]
# transfer register: stable while the core captures it, so no hold check
set_false_path -hold -from $transfer -to [get_clocks core_clk]

# core_clk to ring_clk
set ring_syncs [get_pins {u_register_ring.u_acknowledge_sync.first_stage*/D u_register_ring.u_ready_sync.first_stage*/D u_register_ring.g_status_sync*.u_sync.first_stage*/D}]
# acknowledge, ready and the six status bits enter the ring through two-flop synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $ring_syncs
# acknowledge, ready and status: the second stage settles them, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to $ring_syncs
