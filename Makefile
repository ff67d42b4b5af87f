DESIGN := kidwelly_sde
THREADS := 8
BUILD := build/$(DESIGN)
FLOW_BUILD := build/flow
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

.PHONY: synth floorplan global place timing ci-flow equiv early floorplan-check picture macro-edge-trial FORCE
FORCE:

include tools/flow.mk
-include tools/sim.mk

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_global.odb
place: $(BUILD)/4_place.odb
timing: $(BUILD)/reports/placed_timing.rpt

# the flow through global placement with its checks, then the proof of its netlist
ci-flow: global equiv floorplan-check

floorplan-check: $(BUILD)/4_place.odb
	CHECK_DEF=$(BUILD)/2_floorplan.def CHECK_STAGE=floorplan openroad -exit -no_splash scripts/floorplan_check.tcl \
	  > $(LOGS)/floorplan_check_floorplan.log 2>&1 || { grep -v '^\[' $(LOGS)/floorplan_check_floorplan.log | tail -40; exit 1; }
	CHECK_DEF=$(BUILD)/placed.def CHECK_STAGE=placed openroad -exit -no_splash scripts/floorplan_check.tcl \
	  > $(LOGS)/floorplan_check_placed.log 2>&1 || { grep -v '^\[' $(LOGS)/floorplan_check_placed.log | tail -40; exit 1; }
	grep -v '^\[' $(LOGS)/floorplan_check_placed.log

early: $(BUILD)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

picture: $(BUILD)/4_place.odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/placed.def -rd png=$(BUILD)/placed.png

equiv: $(BUILD)/equiv.stamp

macro-edge-trial: $(FLOW_BUILD)/macro_edge_trial/result.txt
