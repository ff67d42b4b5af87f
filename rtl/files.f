rtl/kidwelly_sde_pkg.sv
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/sram_512x32.sv
rtl/revision_tie.sv
rtl/register_ring.sv
rtl/video_input.sv
rtl/census.sv
rtl/census_align.sv
rtl/acs_lane.sv
rtl/acs_array.sv
rtl/level_argmin.sv
rtl/pointer_store.sv
rtl/traceback.sv
rtl/kidwelly_sde.sv
