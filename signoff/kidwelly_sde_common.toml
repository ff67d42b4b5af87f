[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the scan ports stand unconnected in the RTL"

# the macro's 0.04 ns input slew limit is met by no cell of the kit
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the typical-only macro view limits input slew to 0.04 ns, which no kit cell can drive; the flow binds every macro input at 0.3 ns in its copy of the view and drives each from a buffer beside the pin, and the SDC holds them at 1.0 ns here"

# handshake and status crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.acknowledge", "u_register_ring.ready", "u_register_ring.settings_request", "u_register_ring.status"]
reason = "handshake request, acknowledge and ready, and the sticky status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.transfer_penalty_left", "u_register_ring.transfer_penalty_right", "u_register_ring.transfer_offset", "u_register_ring.transfer_line_length", "u_register_ring.transfer_clear_mask"]
reason = "the transfer register holds still while the request is high, and the core captures it only on the synchronized request"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the ports straight through, so scan controls the resets; no reset changes during shift"
