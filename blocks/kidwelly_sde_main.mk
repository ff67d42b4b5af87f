# kidwelly_sde, 64 levels, release 1.4: the main line laid out afresh with the derivative's flow, in release 1.1's
# outline, as a drop-in replacement of release 1.3. The setting's name keeps its build folder, sign-off configuration and
# checks apart from release 1.1's; the top module, and with it the hand-off file names and the abstract's macro, is
# kidwelly_sde
BLOCK_TOP := kidwelly_sde
DESIGN_JSON := design.json
BLOCK_DEFINES :=
BLOCK_INTEGRATION := doc/integration_main.rst
BLOCK_SPARES := 1
SIGNOFF_CONFIG := signoff/kidwelly_sde_main.toml
SIGNOFF_OUT := build/signoff/kidwelly_sde_main
BLOCK_CHECKS := build/checks_kidwelly_sde_main
# the lane and argmin regions are dropped after placement, before the spares and the clock tree, as in the derivative
BLOCK_OPEN_REGIONS := 1
# release 1.1's outline (specification, Release 1.4): core box width and height and notch width in um, which give
# the die box of 3,930.24 x 2,464.32 um and its notch of 1,731.44 x 1,379.04 um whatever the cell count
BLOCK_OUTLINE := 3910.00 2442.56 1731.44
# core_clk insertion window of the signed-off layout in ns: half of release 1.1's 0.1 ns tolerance is kept for later
# metal-only changes. The root delay is trimmed after the ECO stage's routing, whose added delay the ECO stage's own
# choice cannot see
BLOCK_CLOCK_WINDOW := 3.45 3.55
BLOCK_CLOCK_TRIM := 1
# the abstract of release 1.3, which this one must equal in outline, pins, met5 shapes and obstructions
BLOCK_ABSTRACT_REFERENCE := build/kidwelly_sde_eco2/handoff/kidwelly_sde.lef
# the traceback kept low in the middle channel of the pointer pairs during placement (specification, Release 1.4)
BLOCK_TRACEBACK_REGION := 1
# the spare plan also covers the rows along long connections, where repair adds buffers after the spares are placed
BLOCK_SPARE_WIRES := 1
# the run record whose final DEF checksum the rebuilt layout must give
BLOCK_RELEASE_RECORD := runs/release_1_4.rst
