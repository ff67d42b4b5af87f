# kidwelly_sde_100mhz, the speed grade of release 1.4 with core_clk at 10.0 ns: release 1.4's RTL, pins, outline, spares,
# clock window and traceback region, with constraints of its own
include blocks/kidwelly_sde_main.mk
DESIGN_JSON := design_100mhz.json
SDC_STEM := constraints/kidwelly_sde_100mhz
# synthesis aims below the period for the cost loop, the argmin's first stage and the traceback step
SYNTH_PERIOD := 8.5
# the abstract of release 1.4, which this one must equal, so that the grade drops into the same place at the chip top
BLOCK_ABSTRACT_REFERENCE := build/kidwelly_sde_main/handoff/kidwelly_sde.lef
# the run record whose final DEF checksum the rebuilt layout must give
BLOCK_RELEASE_RECORD := runs/release_3_0.rst
SIGNOFF_CONFIG := signoff/kidwelly_sde_100mhz.toml
SIGNOFF_OUT := build/signoff/kidwelly_sde_100mhz
BLOCK_CHECKS := build/checks_kidwelly_sde_100mhz
# the traceback's level and pointer logic, lane select included, joins its registers in the middle channel
BLOCK_TRACEBACK_CONE := 1
# the grade's own integration notes, and the scan chain order among its hand-off files
BLOCK_INTEGRATION := doc/integration_100mhz.rst
BLOCK_SCAN_ORDER := 1
