# kidwelly_sde48, 48 levels and eight SRAMs: the main line with the define that chooses the block, its own outline
# and integration notes, and the spare groups and revision ties placed by the flow before routing
DESIGN_JSON := design48.json
BLOCK_DEFINES := KIDWELLY_SDE48
BLOCK_INTEGRATION := doc/integration48.rst
BLOCK_SPARES := 1
SIGNOFF_CONFIG := signoff/kidwelly_sde48.toml
SIGNOFF_OUT := build/signoff/kidwelly_sde48
BLOCK_CHECKS := build/checks_kidwelly_sde48
