# kidwelly_sde, 64 levels: release 1.1's layout, built from the frozen release 1.1 tree, under the ECOs of releases
# 1.2 and 1.3; its flow runs no step that the derivative added
DESIGN_JSON := release_1_1/design.json
BLOCK_DEFINES :=
BLOCK_INTEGRATION := doc/integration.rst
BLOCK_SPARES :=
SIGNOFF_CONFIG := signoff/kidwelly_sde.toml
SIGNOFF_OUT := build/signoff/full
BLOCK_CHECKS := build/checks
