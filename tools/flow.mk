SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_LEF := $(FLOW_BUILD)/kit/$(SRAM).lef
KIT_LIB := $(FLOW_BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
# a block's own mode files and the shared files that they source; a block with its own constraints sets SDC_STEM
SDC_STEM ?= constraints/kidwelly_sde
FLOW_SDC := $(SDC_STEM)_flow.sdc
SDC_FILES := $(sort $(foreach mode,flow func shift model,$(SDC_STEM)_$(mode).sdc) \
    constraints/kidwelly_sde_timing.sdc constraints/kidwelly_sde_exceptions.sdc)
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlclkp*
SYNTH_PARAMETERS ?=
SYNTH_GOAL ?= balanced
SYNTH_PERIOD ?= 10.0
PNR_ENV = THREADS=$(THREADS) DESIGN=$(TOP) FLOW_SDC=$(FLOW_SDC) BLOCK_SPARES=$(BLOCK_SPARES) BLOCK_OPEN_REGIONS=$(BLOCK_OPEN_REGIONS) \
    BLOCK_OUTLINE="$(BLOCK_OUTLINE)" BLOCK_TRACEBACK_REGION=$(BLOCK_TRACEBACK_REGION) BLOCK_TRACEBACK_CONE=$(BLOCK_TRACEBACK_CONE) \
    BLOCK_SPARE_WIRES=$(BLOCK_SPARE_WIRES)
LOGS := $(BUILD)/logs

# a stamp is rewritten only when the content of its inputs or its words change; each make writes its own temporary
# file (mktemp) and renames it into place, so that makes side by side share no temporary file
define stamp
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $$tmp && \
	  { if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi; } || { rm -f $$tmp; exit 1; }
endef

# macro views with the flow's input slew bound in place of the 0.04 ns limit, and with gate areas on their inputs for
# the antenna check
SRAM_INPUT_SLEW = $(shell echo 'puts $$sram_input_slew' | cat flow/settings.tcl - | tclsh)
$(KIT_LIB): $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib flow/settings.tcl
	@# kept as it is when its content is unchanged, so that a newer settings file alone starts no synthesis; the rule
	@# then runs at every make, so each make writes a temporary file of its own and renames it into place
	@mkdir -p $(@D)
	tmp=$$(mktemp $@.XXXXXX) && \
	  awk -v slew=$(SRAM_INPUT_SLEW) '/max_transition *: *0\.04 *;/ { next } { print } \
	    /direction *: *input *;/ { print "        max_transition : " slew " ;" }' $< > $$tmp && \
	  test $$(grep -c 'max_transition : $(SRAM_INPUT_SLEW) ;' $$tmp) -eq 9 && \
	  { if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi; } || { rm -f $$tmp; exit 1; }
$(KIT_LEF): $(SRAM_VIEWS)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	tmp=$$(mktemp $@.XXXXXX) && awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $$tmp && \
	  mv $$tmp $@ || { rm -f $$tmp; exit 1; }

# synthesis
$(BUILD)/synth.stamp: $(KIT_LIB) $(KIT_LEF) FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILES) $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib,$(SYNTH_GOAL) $(SYNTH_PERIOD) $(SYNTH_PARAMETERS) $(BLOCK_DEFINES) $(DONT_USE_CELLS) $(shell $(SYNTH) --version))
$(BUILD)/1_synth.v: $(BUILD)/synth.stamp $(KIT_LIB) $(KIT_LEF)
	@mkdir -p $(LOGS)
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl_files.txt
	rm -rf $(BUILD)/stages
	THREADS=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_DEFINES="$(BLOCK_DEFINES)" \
	  SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_PERIOD="$(SYNTH_PERIOD)" $(SYNTH) tools/synth.tcl $(TOP) $(BUILD)/rtl_files.txt $(FLOW_SDC) $(BUILD) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(LOGS)/1_synth.log || true

# floorplan, scan flops and power grid
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/hooks.tcl flow/floorplan.tcl flow/scan_insert.tcl flow/pdn.tcl flow/pins.tcl
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v $(FLOORPLAN_SCRIPTS) $(KIT_LEF) $(KIT_LIB),$(shell $(PNR) -version) $(BLOCK_OUTLINE) $(BLOCK_TRACEBACK_REGION)$(if $(BLOCK_TRACEBACK_CONE), cone))
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/1_synth.v STAGE_OUTPUT=$@ $(PNR) -exit flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	  || { tail -30 $(LOGS)/2_floorplan.log; exit 1; }

# global placement and scan stitching; the checks of the flow end this stage
GLOBAL_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/hooks.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/flow_checks.tcl
$(BUILD)/global.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(GLOBAL_SCRIPTS) $(SDC_FILES) $(FLOW_SDC),$(shell $(PNR) -version))
$(BUILD)/3_global.odb: $(BUILD)/global.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/2_floorplan.odb STAGE_OUTPUT=$@ $(PNR) -exit flow/global_place.tcl > $(LOGS)/3_global.log 2>&1 \
	  || { tail -30 $(LOGS)/3_global.log; exit 1; }
	@! grep -E 'STA-[0-9]+\].*(not found|does nothing|is dropped)' $(LOGS)/3_global.log \
	  || { echo "a constraint matches nothing"; rm -f $@; exit 1; }

# repair and detailed placement
DETAIL_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/hooks.tcl flow/detail_place.tcl flow/flow_checks.tcl \
    $(if $(BLOCK_SPARES),flow/spares.tcl eco/eco1/settings.tcl)
$(BUILD)/detail.stamp: $(BUILD)/3_global.odb FORCE
	$(call stamp,$(BUILD)/3_global.odb $(DETAIL_SCRIPTS) $(SDC_FILES) $(FLOW_SDC),$(shell $(PNR) -version) $(BLOCK_SPARE_WIRES))
$(BUILD)/4_place.odb: $(BUILD)/detail.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/3_global.odb STAGE_OUTPUT=$@ $(PNR) -exit flow/detail_place.tcl > $(LOGS)/4_place.log 2>&1 \
	  || { tail -30 $(LOGS)/4_place.log; exit 1; }
	cp $(BUILD)/4_place.def $(BUILD)/placed.def

# clock trees with the root delay of core_clk, then repair at the slow and fast corners
CTS_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/hooks.tcl flow/cts.tcl flow/flow_checks.tcl
$(BUILD)/cts.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb $(CTS_SCRIPTS) $(SDC_FILES),$(shell $(PNR) -version))
$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/4_place.odb STAGE_OUTPUT=$@ $(PNR) -exit flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 \
	  || { tail -30 $(LOGS)/5_cts.log; exit 1; }
	grep -E '^(core_clk|ring_clk|root delay)|^worst|^tns' $(LOGS)/5_cts.log

# global route, repair on its routes, antennas, detailed route and filler cells
ROUTE_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/hooks.tcl flow/route.tcl
$(BUILD)/route.stamp: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(BUILD)/5_cts.odb $(ROUTE_SCRIPTS) $(SDC_FILES),$(shell $(PNR) -version))
$(BUILD)/6_1_route.odb: $(BUILD)/route.stamp
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/5_cts.odb STAGE_OUTPUT=$@ $(PNR) -exit flow/route.tcl > $(LOGS)/6_1_route.log 2>&1 \
	  || { tail -30 $(LOGS)/6_1_route.log; exit 1; }
	grep -E 'GRT-9011|GRT-9041|DRT-0199|DRT-9910|^antenna|^worst' $(LOGS)/6_1_route.log | tail -8

# parasitics of a routed stage at each RC corner, extracted by OpenROAD from the stage's DEF, because the
# place-and-route tool's own extraction leaves out the coupling between parallel wires on different layers
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define extraction
$(2)/%.$(1).spef: $(2)/%.odb flow/extract.tcl flow/settings.tcl
	THREADS=$(THREADS) LAYOUT=$(2)/$$*.def RULES=$(RC_RULES).$(1).calibre CUT_RESISTANCE=platform SPEF=$$@ \
	  openroad -exit flow/extract.tcl > $(2)/logs/$$*_$(1)_extraction.log 2>&1 || { tail -20 $(2)/logs/$$*_$(1)_extraction.log; exit 1; }
endef
$(foreach rc,max nom min,$(eval $(call extraction,$(rc),$(BUILD))))

# ECO on the routed layout: repair on extracted parasitics at both corners, root delay set again
ECO_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/hooks.tcl flow/eco.tcl
$(BUILD)/eco.stamp: $(BUILD)/6_1_route.odb FORCE
	$(call stamp,$(BUILD)/6_1_route.odb $(ECO_SCRIPTS) $(SDC_FILES),$(shell $(PNR) -version))
$(BUILD)/6_2_eco.odb: $(BUILD)/eco.stamp $(BUILD)/6_1_route.max.spef $(BUILD)/6_1_route.min.spef
	$(PNR_ENV) STAGE_INPUT=$(BUILD)/6_1_route.odb STAGE_OUTPUT=$@ SPEF_STEM=$(BUILD)/6_1_route $(PNR) -exit flow/eco.tcl \
	  > $(LOGS)/6_2_eco.log 2>&1 || { tail -30 $(LOGS)/6_2_eco.log; exit 1; }
	grep -E '^eco|^root delay|^worst|^tns|DRT-0199|DRT-9910|^antenna' $(LOGS)/6_2_eco.log | tail -14

# root delay chosen again on the extraction of the ECO stage's routing, for a block whose setting asks for it
$(BUILD)/trim.stamp: $(BUILD)/6_2_eco.odb $(BUILD)/6_2_eco.max.spef $(BUILD)/6_2_eco.min.spef FORCE
	$(call stamp,$(BUILD)/6_2_eco.odb $(BUILD)/6_2_eco.max.spef $(BUILD)/6_2_eco.min.spef flow/settings.tcl flow/setup.tcl tools/hooks.tcl flow/clock_trim.tcl $(SDC_FILES),$(shell $(PNR) -version))
$(BUILD)/6_3_trim.odb: $(BUILD)/trim.stamp $(BUILD)/6_2_eco.max.spef $(BUILD)/6_2_eco.min.spef
	$(PNR_ENV) FLOW_SDC=$(FLOW_SDC) STAGE_INPUT=$(BUILD)/6_2_eco.odb STAGE_OUTPUT=$@ SPEF_STEM=$(BUILD)/6_2_eco $(PNR) -exit flow/clock_trim.tcl \
	  > $(LOGS)/6_3_trim.log 2>&1 || { tail -30 $(LOGS)/6_3_trim.log; exit 1; }
	grep -E '^clock trim|^worst|DRT-0199|^antenna' $(LOGS)/6_3_trim.log

# final layout and hand-off views: database, DEF, netlist, parasitics at three RC corners, functional SDC, abstract
FINAL := $(BUILD)/6_final
LAST_STAGE := $(BUILD)/$(if $(BLOCK_CLOCK_TRIM),6_3_trim,6_2_eco)
$(FINAL).odb: $(LAST_STAGE).odb flow/final.tcl $(foreach rc,max nom min,$(LAST_STAGE).$(rc).spef)
	$(PNR_ENV) FLOW_SDC=$(SDC_STEM)_func.sdc STAGE_INPUT=$< STAGE_OUTPUT=$@ SPEF_STEM=$(LAST_STAGE) $(PNR) -exit flow/final.tcl \
	  > $(LOGS)/6_final.log 2>&1 || { tail -30 $(LOGS)/6_final.log; exit 1; }

# one timing view per corner, each in a session of its own
MODEL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
corner_spef = $(FINAL)$(if $(filter ss_%,$(1)),,$(if $(filter tt_%,$(1)),.nom,.min)).spef
define timing_views
$(1)_%.lib: $(1).odb flow/timing_model.tcl $(SDC_FILES)
	THREADS=$(THREADS) DESIGN=$(TOP) CORNER=$$* STAGE_INPUT=$$< MODEL=$$@ MODEL_SDC=$(SDC_STEM)_model.sdc SPEF=$(1)$$(if $$(filter ss_%,$$*),,$$(if $$(filter tt_%,$$*),.nom,.min)).spef \
	  $(PNR) -exit flow/timing_model.tcl > $(2)/$$(notdir $(1))_$$*.log 2>&1 || { tail -30 $(2)/$$(notdir $(1))_$$*.log; exit 1; }
endef
$(eval $(call timing_views,$(FINAL),$(LOGS)))

# each mode's constraints as read on a final layout, for its hand-off folder
define handoff_sdc
$(2)/$(TOP)_%.sdc: $(SDC_STEM)_%.sdc $(1).odb flow/write_sdc.tcl $(SDC_FILES)
	@mkdir -p $$(@D)
	$(PNR_ENV) FLOW_SDC=$$< STAGE_INPUT=$(1).odb SDC_OUTPUT=$$@ $(PNR) -exit flow/write_sdc.tcl \
	  > $(3)/handoff_$$*_sdc.log 2>&1 || { tail -30 $(3)/handoff_$$*_sdc.log; exit 1; }
endef
$(eval $(call handoff_sdc,$(FINAL),$(HANDOFF),$(LOGS)))

# each view against the block's own timing at its corner: first the block, then the view in a wrapper of the block's top
model_check = THREADS=$(THREADS) DESIGN=$(TOP) CORNER=$(1) CHECK_SIDE=$(2) CHECK_DIR=$(BUILD)/model_check/$(1) \
    STAGE_INPUT=$(FINAL).odb MODEL_SDC=$(SDC_STEM)_model.sdc SPEF=$(call corner_spef,$(1)) MODEL=$(3) \
    $(PNR) -exit flow/model_check.tcl > $(4) 2>&1
$(BUILD)/reports/model_check_%.rpt: $(FINAL)_%.lib flow/model_check.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	for side in block model; do \
	  $(call model_check,$*,$$side,$<,$(LOGS)/model_check_$*_$$side.log) || { tail -30 $(LOGS)/model_check_$*_$$side.log; exit 1; }; \
	done
	sed -n '/^arc at/,$$p' $(LOGS)/model_check_$*_model.log > $@
	cat $@

# the model check must fail on the slow view with its cell named after the other block, the view that a step typing
# one block's name as a constant writes for the other
MODEL_CASE_CELL := $(if $(filter kidwelly_sde,$(TOP)),kidwelly_sde48,kidwelly_sde)
MODEL_CASE_VIEW := $(BUILD)/model_check/cell_case.lib
model-check-case: $(FINAL)_ss_100C_1v60.lib $(BUILD)/reports/model_check_ss_100C_1v60.rpt
	sed -E 's/^(\s*cell\s*\(\s*"?)[^"[:space:])]+/\1$(MODEL_CASE_CELL)/' $< > $(MODEL_CASE_VIEW)
	test $$(grep -cE '^\s*cell\s*\(\s*"?$(MODEL_CASE_CELL)"?\s*\)' $(MODEL_CASE_VIEW)) -eq 1
	@$(call model_check,ss_100C_1v60,model,$(MODEL_CASE_VIEW),$(LOGS)/model_check_cell_case.log); status=$$?; \
	  grep '^CHECK' $(LOGS)/model_check_cell_case.log; \
	  if [ $$status -eq 1 ] && grep -q '^CHECK model_check FAIL' $(LOGS)/model_check_cell_case.log; \
	  then echo "CHECK model_check_cell_case PASS: the model check of $(TOP) fails a view of cell $(MODEL_CASE_CELL)"; \
	  else echo "CHECK model_check_cell_case FAIL: the model check of $(TOP) did not fail a view of cell $(MODEL_CASE_CELL) (exit $$status)"; exit 1; fi

# the GDS: KLayout puts the kit's cell layouts and the macro's in place of their abstracts
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_VIEWS)/gds/$(SRAM).gds
define layout_gds
$(1).gds: $(1).odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$(1).def -rd out=$$@ \
	  -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(KIT_LEF)" \
	  -rd cells="$(CELL_GDS)" > $(2)/$$(notdir $(1))_gds.log 2>&1 || { tail -30 $(2)/$$(notdir $(1))_gds.log; exit 1; }
	tail -1 $(2)/$$(notdir $(1))_gds.log
endef
$(eval $(call layout_gds,$(FINAL),$(LOGS)))

# placed timing at the slow corner, ideal clocks, in each mode
$(BUILD)/timing.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb flow/settings.tcl flow/setup.tcl tools/hooks.tcl flow/report_timing.tcl flow/report_congestion.tcl $(SDC_FILES),$(shell $(PNR) -version))
$(BUILD)/reports/placed_timing.rpt: $(BUILD)/timing.stamp
	@mkdir -p $(@D)
	for mode in flow func shift; do \
	  THREADS=$(THREADS) DESIGN=$(TOP) FLOW_SDC=$(SDC_STEM)_$$mode.sdc STAGE_INPUT=$(BUILD)/4_place.odb \
	    REPORT_FILE=$(@D)/placed_timing_$$mode.rpt $(PNR) -exit flow/report_timing.tcl > $(LOGS)/5_timing_$$mode.log 2>&1 \
	    || { tail -30 $(LOGS)/5_timing_$$mode.log; exit 1; }; \
	done
	THREADS=$(THREADS) DESIGN=$(TOP) FLOW_SDC=$(FLOW_SDC) STAGE_INPUT=$(BUILD)/4_place.odb REPORT_FILE=$(@D)/placed_congestion.rpt \
	  $(PNR) -exit flow/report_congestion.tcl > $(LOGS)/5_congestion.log 2>&1 || { tail -30 $(LOGS)/5_congestion.log; exit 1; }
	sed -n '/Final congestion report/,/Tightest area/p' $(LOGS)/5_congestion.log > $(@D)/placed_congestion_summary.rpt
	cat $(@D)/placed_timing_flow.rpt $(@D)/placed_timing_func.rpt $(@D)/placed_timing_shift.rpt $(@D)/placed_congestion_summary.rpt > $@
	cat $(@D)/placed_congestion_summary.rpt
	grep -A3 '^placed timing' $@

# the worst placed path of each class of loop and interface, functional mode, slow corner, ideal clocks
$(BUILD)/reports/placed_path_classes.rpt: $(BUILD)/timing.stamp flow/report_path_classes.tcl
	@mkdir -p $(@D)
	THREADS=$(THREADS) DESIGN=$(TOP) FLOW_SDC=$(SDC_STEM)_func.sdc STAGE_INPUT=$(BUILD)/4_place.odb REPORT_FILE=$@ \
	  $(PNR) -exit flow/report_path_classes.tcl > $(LOGS)/5_path_classes.log 2>&1 || { tail -30 $(LOGS)/5_path_classes.log; exit 1; }
	sed -n 1,9p $@

# the same classes after the clock tree, with its estimate of the wires, and on the final layout with the extracted
# parasitics of the slow corner, both with propagated clocks
$(BUILD)/reports/cts_path_classes.rpt: $(BUILD)/5_cts.odb flow/report_path_classes.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	THREADS=$(THREADS) DESIGN=$(TOP) FLOW_SDC=$(SDC_STEM)_func.sdc STAGE_INPUT=$< STAGE_LABEL="after the clock tree" REPORT_FILE=$@ \
	  $(PNR) -exit flow/report_path_classes.tcl > $(LOGS)/5_cts_path_classes.log 2>&1 || { tail -30 $(LOGS)/5_cts_path_classes.log; exit 1; }
	sed -n 1,9p $@
$(BUILD)/reports/final_path_classes.rpt: $(FINAL).odb flow/report_path_classes.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	THREADS=$(THREADS) DESIGN=$(TOP) FLOW_SDC=$(SDC_STEM)_func.sdc STAGE_INPUT=$< STAGE_LABEL="final layout, extracted" \
	  STAGE_SPEF=$(FINAL).spef REPORT_FILE=$@ \
	  $(PNR) -exit flow/report_path_classes.tcl > $(LOGS)/6_final_path_classes.log 2>&1 || { tail -30 $(LOGS)/6_final_path_classes.log; exit 1; }
	sed -n 1,9p $@

# netlists of a stage, for equivalence and sign-off
$(BUILD)/%.v: $(BUILD)/%.odb
	$(PNR_ENV) STAGE_INPUT=$< NETLIST=$@ $(PNR) -exit flow/write_netlist.tcl > $(LOGS)/$*_netlist.log 2>&1 \
	  || { tail -30 $(LOGS)/$*_netlist.log; exit 1; }

# equivalence of a netlist of the flow with the RTL, in functional mode with the scan outputs left out: its folder and
# its netlist
define equiv_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $(addprefix -D ,$(BLOCK_DEFINES)) --lib $(SLOW_LIB) --lib $(KIT_LIB) --remove-port scan_out \
	  -o $(1)/in/reference.v $(RTL_FILES) > $(LOGS)/$(notdir $(1))_reference.log 2>&1 || { tail -20 $(LOGS)/$(notdir $(1))_reference.log; exit 1; }
	sed -f tools/equiv_netlist.sed $(2) > $(1)/in/netlist.v
	cp -r $(BUILD)/stages $(1)/in/stages
	cp $(SLOW_LIB) $(1)/in/cells.lib
	cp $(KIT_LIB) $(1)/in/sram.lib
	sed -e "s/'kidwelly_sde'/'$(TOP)'/" tools/equiv.yaml > $(1)/job.yaml
	@grep -q "^verilog_design1_top: '$(TOP)'$$" $(1)/job.yaml
	cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; exit $$status
	touch $@
endef

# the last netlist of the checked flow
EQUIV_DIR := $(BUILD)/equiv
$(BUILD)/equiv_inputs.stamp: $(BUILD)/3_global.v FORCE
	$(call stamp,$(BUILD)/3_global.v $(RTL_FILES) tools/equiv.yaml tools/equiv_netlist.sed,$(TOP) $(BLOCK_DEFINES) $(shell $(EQUIV) --version))
$(BUILD)/equiv.stamp: $(BUILD)/equiv_inputs.stamp
	$(call equiv_job,$(EQUIV_DIR),$(BUILD)/3_global.v)

# routing trial of one turned macro's pin edges, in both orientations of a pair, judged by the reserved-track and
# macro-pin checks; the pin check must fail once on the trial with the routing of one write-control net taken out
TRIAL_ORIENTATIONS := R270 MYR90
TRIAL_CHECK := openroad -threads 4 -python -exit
$(FLOW_BUILD)/macro_edge_trial/%/trial.def: flow/macro_edge_trial.tcl flow/setup.tcl tools/hooks.tcl flow/settings.tcl flow/pdn.tcl $(KIT_LEF) $(KIT_LIB)
	@mkdir -p $(@D)
	THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC) TRIAL_DIR=$(@D) TRIAL_ORIENTATION=$* $(PNR) -exit flow/macro_edge_trial.tcl \
	  > $(@D)/trial.log 2>&1 || { grep -E 'violation type|bbox' $(@D)/drc.rpt | head -20; tail -5 $(@D)/trial.log; exit 1; }
	cp $(@D)/macro_edge_trial.def $@
$(FLOW_BUILD)/macro_edge_trial/result.txt: $(foreach orientation,$(TRIAL_ORIENTATIONS),$(FLOW_BUILD)/macro_edge_trial/$(orientation)/trial.def) \
    scripts/check_reserved_tracks.py scripts/check_macro_pins.py scripts/check_common.py
	@rm -f $@.new
	@for orientation in $(TRIAL_ORIENTATIONS); do \
	  dir=$(@D)/$$orientation; { grep -E '^(macro at|macro straps|router markers)' $$dir/trial.log; \
	  $(TRIAL_CHECK) scripts/check_reserved_tracks.py $$dir/trial.def 2>&1 | grep -E '^(FIGURE reserved_track_(shapes|wire_um|sram)|MISS|CHECK)'; \
	  $(TRIAL_CHECK) scripts/check_macro_pins.py $$dir/trial.def 2>&1 | grep -E '^(FIGURE|MISS|CHECK)'; } | sed "s/^/$$orientation: /"; \
	done | tee $@.new
	awk '/^NETS/ { nets = 1 } /^ *- / { cut = nets && $$2 == "net_0" } \
	  cut && / (ROUTED|NEW) / { if (/;$$/) print "      ;"; next } { print }' \
	  $(@D)/R270/trial.def > $(@D)/unrouted.def
	$(TRIAL_CHECK) scripts/check_macro_pins.py $(@D)/unrouted.def > $(@D)/unrouted.log 2>&1; status=$$?; grep '^MISS' $(@D)/unrouted.log; \
	  if [ $$status -eq 1 ]; then echo "macro pin check fails the unrouted pin: expected" | tee -a $@.new; \
	  else echo "macro pin check passed an unrouted pin (exit $$status)"; exit 1; fi
	@! grep -q 'CHECK .* FAIL' $@.new && [ $$(grep -c 'CHECK .* PASS' $@.new) -eq 4 ] && mv $@.new $@

# the clock extraction comparison on the router's side: its extraction of the single wires, and each extraction of
# the final layout timed again in its own timer
$(CLOCK_EXTRACTION)/probe/router.stamp: $(CLOCK_EXTRACTION)/probe/cases.txt flow/extract.tcl
	for case in $$(cat $<); do \
	  THREADS=2 LAYOUT=$(CLOCK_EXTRACTION)/probe/$$case.def RULES=$(CLOCK_RULES) SPEF=$(CLOCK_EXTRACTION)/probe/$$case.router.spef \
	    $(PNR) -exit flow/extract.tcl > $(CLOCK_EXTRACTION)/probe/$$case.router.log 2>&1 \
	    || { tail -20 $(CLOCK_EXTRACTION)/probe/$$case.router.log; exit 1; }; \
	done
	touch $@
$(CLOCK_EXTRACTION)/probe/router_openroad.txt: $(CLOCK_EXTRACTION)/probe/router.stamp $(CLOCK_EXTRACTION)/probe/openroad.stamp
	python3 scripts/extraction_probe.py $(@D) --labels router openroad > $@.new && mv $@.new $@
$(CLOCK_EXTRACTION)/router_timer_%.tsv: $(CLOCK_EXTRACTION)/arrival_%.tsv
	$(CLOCK_ENV) SPEF=$(CLOCK_SPEF_$*) OUT=$@ $(PNR) -exit scripts/clock_arrival.tcl > $(@D)/router_timer_$*.log 2>&1 \
	  || { tail -20 $(@D)/router_timer_$*.log; exit 1; }
clock-extraction: $(CLOCK_EXTRACTION)/probe/router_openroad.txt \
    $(foreach label,flow signoff openroad,$(CLOCK_EXTRACTION)/router_timer_$(label).tsv)
# the ECO stage's reading of each extraction, in the place-and-route tool on the final database
$(CLOCK_EXTRACTION)/clock_reading_openroad.txt: $(CLOCK_EXTRACTION)/openroad_min.spef
$(CLOCK_EXTRACTION)/clock_reading_%.txt: $(CLOCK_EXTRACTION)/arrival_%.tsv scripts/clock_reading.tcl
	$(PNR_ENV) STAGE_INPUT=$(FINAL).odb SLOW_SPEF=$(CLOCK_SPEF_$*) FAST_SPEF=$(CLOCK_FAST_SPEF_$*) \
	  $(PNR) -exit scripts/clock_reading.tcl > $(@D)/clock_reading_$*.log 2>&1 || { tail -20 $(@D)/clock_reading_$*.log; exit 1; }
	grep '^clock reading' $(@D)/clock_reading_$*.log | sed 's/^/$*: /' > $@
clock-extraction: $(foreach label,flow signoff openroad,$(CLOCK_EXTRACTION)/clock_reading_$(label).txt)

# routing trial of the hand-off abstract at a top of the block's size, on a copy of the technology LEF with an overlap layer
TRIAL_TECH_LEF := $(FLOW_BUILD)/kit/sky130_fd_sc_hd_overlap.tlef
$(TRIAL_TECH_LEF): $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
	@mkdir -p $(@D)
	awk '/^LAYER met5/ { upper = 1 } { print } upper && /^END met5/ { print "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP"; upper = 0 }' $< > $@
$(FLOW_BUILD)/abstract_trial/result.txt: $(HANDOFF)/$(TOP).lef flow/abstract_trial.tcl flow/settings.tcl $(TRIAL_TECH_LEF)
	@mkdir -p $(@D)
	THREADS=$(THREADS) DESIGN=$(TOP) TRIAL_TECH_LEF=$(TRIAL_TECH_LEF) ABSTRACT=$< TRIAL_DIR=$(@D) $(PNR) -exit flow/abstract_trial.tcl \
	  > $(@D)/trial.log 2>&1; status=$$?; sed -n '/^trial/,$$p' $(@D)/trial.log | tee $@.new; [ $$status -eq 0 ] && mv $@.new $@

# the final netlist, with its spares, repair cells and stitched chains
$(BUILD)/equiv_final.stamp: $(FINAL).odb $(RTL_FILES) tools/equiv.yaml tools/equiv_netlist.sed
	$(call equiv_job,$(BUILD)/equiv_final,$(FINAL).v)
