# kidwelly_sde48, 48 levels and eight SRAMs: the main line with the define that chooses the block, its own outline
# and integration notes, and the spare groups and revision ties placed by the flow before routing
DESIGN_JSON := design48.json
BLOCK_DEFINES := KIDWELLY_SDE48
BLOCK_INTEGRATION := doc/integration48.rst
BLOCK_SPARES := 1
SIGNOFF_CONFIG := signoff/kidwelly_sde48.toml
SIGNOFF_OUT := build/signoff/kidwelly_sde48
BLOCK_CHECKS := build/checks_kidwelly_sde48
# the traceback's read word holds 48 of the 64 lanes that its 6-bit level can name; the traceback never leaves lanes 0
# to 47, and a read past the word is left open by the RTL, so the equivalence check takes it as a don't-care
BLOCK_OPEN_READS := 1
# the lane and argmin regions are dropped after placement, before the spares and the clock tree; release 1.1 builds
# with them, so that its layout stays as recorded
BLOCK_OPEN_REGIONS := 1
