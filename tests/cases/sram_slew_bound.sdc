# sram inputs: the macro's view is characterized up to 0.04 ns only, so the slow corner holds them to 0.3 ns
set_max_transition 0.3 [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
