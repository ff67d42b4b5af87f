# kidwelly_sde48, 48 levels and eight SRAMs: the main line with the define that chooses the block, its own outline
# and integration notes, and the spare groups and revision ties placed by the flow before routing
DESIGN_JSON := design48.json
BLOCK_DEFINES := KIDWELLY_SDE48
BLOCK_INTEGRATION := doc/integration48.rst
BLOCK_SPARES := 1
SIGNOFF_CONFIG := signoff/kidwelly_sde48.toml
SIGNOFF_OUT := build/signoff/kidwelly_sde48
BLOCK_CHECKS := build/checks_kidwelly_sde48
# the lane and argmin regions are dropped after placement, before the spares and the clock tree; release 1.1 builds
# with them, so that its layout stays as recorded
BLOCK_OPEN_REGIONS := 1
# the outline of the RTL freeze (specification, Derivative, RTL freeze): core box width and height and notch width in
# um; the floorplan keeps it whatever the cell count, and the starting utilization follows the cells
BLOCK_OUTLINE := 3490.94 2181.44 1702.92
# the run record whose final DEF checksum the rebuilt layout must give
BLOCK_RELEASE_RECORD := runs/release_2_0.rst
