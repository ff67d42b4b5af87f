SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_LEF := $(FLOW_BUILD)/kit/$(SRAM).lef
KIT_LIB := $(FLOW_BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/$(DESIGN)_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlclkp*
SYNTH_PARAMETERS ?=
SYNTH_GOAL ?= balanced
SYNTH_PERIOD ?= 10.0
PNR_ENV = THREADS=$(THREADS) DESIGN=$(DESIGN) FLOW_SDC=$(FLOW_SDC)
LOGS := $(BUILD)/logs

# a stamp is rewritten only when the content of its inputs or its words change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# macro views without the 0.04 ns input slew limit, and with gate areas on their inputs for the antenna check
$(KIT_LIB): $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
$(KIT_LEF): $(SRAM_VIEWS)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# synthesis
$(BUILD)/synth.stamp: $(KIT_LIB) $(KIT_LEF) FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILES) $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib,$(SYNTH_GOAL) $(SYNTH_PERIOD) $(SYNTH_PARAMETERS) $(DONT_USE_CELLS) $(shell $(SYNTH) --version))
$(BUILD)/1_synth.v: $(BUILD)/synth.stamp $(KIT_LIB) $(KIT_LEF)
	@mkdir -p $(LOGS)
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl_files.txt
	rm -rf $(BUILD)/stages
	THREADS=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_PERIOD="$(SYNTH_PERIOD)" \
	  $(SYNTH) tools/synth.tcl $(DESIGN) $(BUILD)/rtl_files.txt $(FLOW_SDC) $(BUILD) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(LOGS)/1_synth.log || true

# floorplan, scan flops and power grid
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/scan_insert.tcl flow/pdn.tcl flow/pins.tcl
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v $(FLOORPLAN_SCRIPTS) $(KIT_LEF) $(KIT_LIB),$(shell $(PNR) -version))
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/1_synth.v STAGE_OUTPUT=$@ $(PNR) -exit flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	  || { tail -30 $(LOGS)/2_floorplan.log; exit 1; }

# global placement and scan stitching; the checks of the flow end this stage
GLOBAL_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/flow_checks.tcl
$(BUILD)/global.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(GLOBAL_SCRIPTS) $(SDC_FILES) $(FLOW_SDC),$(shell $(PNR) -version))
$(BUILD)/3_global.odb: $(BUILD)/global.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/2_floorplan.odb STAGE_OUTPUT=$@ $(PNR) -exit flow/global_place.tcl > $(LOGS)/3_global.log 2>&1 \
	  || { tail -30 $(LOGS)/3_global.log; exit 1; }
	@! grep -E 'STA-[0-9]+\].*(not found|does nothing|is dropped)' $(LOGS)/3_global.log \
	  || { echo "a constraint matches nothing"; rm -f $@; exit 1; }

# repair and detailed placement
DETAIL_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/detail_place.tcl flow/flow_checks.tcl
$(BUILD)/detail.stamp: $(BUILD)/3_global.odb FORCE
	$(call stamp,$(BUILD)/3_global.odb $(DETAIL_SCRIPTS) $(SDC_FILES) $(FLOW_SDC),$(shell $(PNR) -version))
$(BUILD)/4_place.odb: $(BUILD)/detail.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/3_global.odb STAGE_OUTPUT=$@ $(PNR) -exit flow/detail_place.tcl > $(LOGS)/4_place.log 2>&1 \
	  || { tail -30 $(LOGS)/4_place.log; exit 1; }
	cp $(BUILD)/4_place.def $(BUILD)/placed.def

# clock trees with the root delay of core_clk, then repair at the slow and fast corners
CTS_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/cts.tcl flow/flow_checks.tcl
$(BUILD)/cts.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb $(CTS_SCRIPTS) $(SDC_FILES),$(shell $(PNR) -version))
$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/4_place.odb STAGE_OUTPUT=$@ $(PNR) -exit flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 \
	  || { tail -30 $(LOGS)/5_cts.log; exit 1; }
	grep -E '^(core_clk|ring_clk|root delay)|^worst|^tns' $(LOGS)/5_cts.log

# global route, repair on its routes, antennas, detailed route and filler cells
ROUTE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/route.tcl
$(BUILD)/route.stamp: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(BUILD)/5_cts.odb $(ROUTE_SCRIPTS) $(SDC_FILES),$(shell $(PNR) -version))
$(BUILD)/6_1_route.odb: $(BUILD)/route.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/5_cts.odb STAGE_OUTPUT=$@ $(PNR) -exit flow/route.tcl > $(LOGS)/6_1_route.log 2>&1 \
	  || { tail -30 $(LOGS)/6_1_route.log; exit 1; }
	grep -E 'GRT-9011|GRT-9041|DRT-0199|DRT-9910|^antenna|^worst' $(LOGS)/6_1_route.log | tail -8

# ECO on the routed layout: repair on extracted parasitics at both corners, root delay set again
ECO_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/eco.tcl
$(BUILD)/eco.stamp: $(BUILD)/6_1_route.odb FORCE
	$(call stamp,$(BUILD)/6_1_route.odb $(ECO_SCRIPTS) $(SDC_FILES),$(shell $(PNR) -version))
$(BUILD)/6_2_eco.odb: $(BUILD)/eco.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/6_1_route.odb STAGE_OUTPUT=$@ $(PNR) -exit flow/eco.tcl > $(LOGS)/6_2_eco.log 2>&1 \
	  || { tail -30 $(LOGS)/6_2_eco.log; exit 1; }
	grep -E '^eco|^root delay|^worst|^tns|DRT-0199|DRT-9910|^antenna' $(LOGS)/6_2_eco.log | tail -14

# final layout and hand-off views: database, DEF, netlist, parasitics at three RC corners, functional SDC, abstract
FINAL := $(BUILD)/6_final
$(FINAL).odb: $(BUILD)/6_2_eco.odb flow/final.tcl
	$(PNR_ENV) FLOW_SDC=constraints/$(DESIGN)_func.sdc STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR) -exit flow/final.tcl \
	  > $(LOGS)/6_final.log 2>&1 || { tail -30 $(LOGS)/6_final.log; exit 1; }

# one timing view per corner, each in a session of its own
MODEL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
$(FINAL)_%.lib: $(FINAL).odb flow/timing_model.tcl constraints/$(DESIGN)_model.sdc constraints/$(DESIGN)_timing.sdc
	THREADS=$(THREADS) CORNER=$* STAGE_INPUT=$< MODEL=$@ \
	  SPEF=$(FINAL)$(if $(filter ss_%,$*),,$(if $(filter tt_%,$*),.nom,.min)).spef \
	  $(PNR) -exit flow/timing_model.tcl > $(LOGS)/6_final_$*.log 2>&1 || { tail -30 $(LOGS)/6_final_$*.log; exit 1; }

# each mode's constraints as read on the final layout, for the hand-off
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(FINAL).odb flow/write_sdc.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(PNR_ENV) FLOW_SDC=$< STAGE_INPUT=$(FINAL).odb SDC_OUTPUT=$@ $(PNR) -exit flow/write_sdc.tcl \
	  > $(LOGS)/handoff_$*_sdc.log 2>&1 || { tail -30 $(LOGS)/handoff_$*_sdc.log; exit 1; }

# the GDS: KLayout puts the kit's cell layouts and the macro's in place of their abstracts
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_VIEWS)/gds/$(SRAM).gds
$(FINAL).gds: $(FINAL).odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FINAL).def -rd out=$@ \
	  -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(KIT_LEF)" \
	  -rd cells="$(CELL_GDS)" > $(LOGS)/6_final_gds.log 2>&1 || { tail -30 $(LOGS)/6_final_gds.log; exit 1; }
	tail -1 $(LOGS)/6_final_gds.log

# placed timing at the slow corner, ideal clocks, in each mode
$(BUILD)/timing.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb flow/settings.tcl flow/setup.tcl flow/report_timing.tcl flow/report_congestion.tcl $(SDC_FILES),$(shell $(PNR) -version))
$(BUILD)/reports/placed_timing.rpt: $(BUILD)/timing.stamp
	@mkdir -p $(@D)
	for mode in flow func shift; do \
	  THREADS=$(THREADS) DESIGN=$(DESIGN) FLOW_SDC=constraints/$(DESIGN)_$$mode.sdc STAGE_INPUT=$(BUILD)/4_place.odb \
	    REPORT_FILE=$(@D)/placed_timing_$$mode.rpt $(PNR) -exit flow/report_timing.tcl > $(LOGS)/5_timing_$$mode.log 2>&1 \
	    || { tail -30 $(LOGS)/5_timing_$$mode.log; exit 1; }; \
	done
	THREADS=$(THREADS) DESIGN=$(DESIGN) FLOW_SDC=$(FLOW_SDC) STAGE_INPUT=$(BUILD)/4_place.odb REPORT_FILE=$(@D)/placed_congestion.rpt \
	  $(PNR) -exit flow/report_congestion.tcl > $(LOGS)/5_congestion.log 2>&1 || { tail -30 $(LOGS)/5_congestion.log; exit 1; }
	sed -n '/Final congestion report/,/Tightest area/p' $(LOGS)/5_congestion.log > $(@D)/placed_congestion_summary.rpt
	cat $(@D)/placed_timing_flow.rpt $(@D)/placed_timing_func.rpt $(@D)/placed_timing_shift.rpt $(@D)/placed_congestion_summary.rpt > $@
	cat $(@D)/placed_congestion_summary.rpt
	grep -A3 '^placed timing' $@

# netlists of a stage, for equivalence and sign-off
$(BUILD)/%.v: $(BUILD)/%.odb
	$(PNR_ENV) STAGE_INPUT=$< NETLIST=$@ $(PNR) -exit flow/write_netlist.tcl > $(LOGS)/$*_netlist.log 2>&1 \
	  || { tail -30 $(LOGS)/$*_netlist.log; exit 1; }

# equivalence of the last netlist of the checked flow with the RTL, in functional mode with the scan outputs left out
EQUIV_DIR := $(BUILD)/equiv
$(BUILD)/equiv_inputs.stamp: $(BUILD)/3_global.v FORCE
	$(call stamp,$(BUILD)/3_global.v $(RTL_FILES) tools/equiv.yaml tools/equiv_netlist.sed,$(shell $(EQUIV) --version))
$(BUILD)/equiv.stamp: $(BUILD)/equiv_inputs.stamp
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(KIT_LIB) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(LOGS)/equiv_reference.log 2>&1 || { tail -20 $(LOGS)/equiv_reference.log; exit 1; }
	sed -f tools/equiv_netlist.sed $(BUILD)/3_global.v > $(EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	cp $(SLOW_LIB) $(EQUIV_DIR)/in/cells.lib
	cp $(KIT_LIB) $(EQUIV_DIR)/in/sram.lib
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; exit $$status
	touch $@

# routing trial of one macro's pin edges
$(FLOW_BUILD)/macro_edge_trial/result.txt: flow/macro_edge_trial.tcl flow/setup.tcl flow/settings.tcl flow/pdn.tcl $(KIT_LEF) $(KIT_LIB)
	@mkdir -p $(@D)
	THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC) TRIAL_DIR=$(@D) $(PNR) -exit flow/macro_edge_trial.tcl > $(@D)/trial.log 2>&1; \
	  status=$$?; sed -n '/^macro at x/,$$p' $(@D)/trial.log | tee $@.new; [ $$status -eq 0 ] && mv $@.new $@

# routing trial of the hand-off abstract at a top of the block's size, on a copy of the technology LEF with an overlap layer
TRIAL_TECH_LEF := $(FLOW_BUILD)/kit/sky130_fd_sc_hd_overlap.tlef
$(TRIAL_TECH_LEF): $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
	@mkdir -p $(@D)
	awk '/^LAYER met5/ { upper = 1 } { print } upper && /^END met5/ { print "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP"; upper = 0 }' $< > $@
$(FLOW_BUILD)/abstract_trial/result.txt: $(HANDOFF)/$(DESIGN).lef flow/abstract_trial.tcl flow/settings.tcl $(TRIAL_TECH_LEF)
	@mkdir -p $(@D)
	THREADS=$(THREADS) DESIGN=$(DESIGN) TRIAL_TECH_LEF=$(TRIAL_TECH_LEF) ABSTRACT=$< TRIAL_DIR=$(@D) $(PNR) -exit flow/abstract_trial.tcl \
	  > $(@D)/trial.log 2>&1; status=$$?; sed -n '/^trial/,$$p' $(@D)/trial.log | tee $@.new; [ $$status -eq 0 ] && mv $@.new $@
