DESIGN := kidwelly_sde
THREADS := 8
BUILD := build/$(DESIGN)
FLOW_BUILD := build/flow
HANDOFF := $(BUILD)/handoff
CLOCK_EXTRACTION := build/clock_extraction
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

.PHONY: ci synth floorplan global place timing cts route eco gds handoff signoff ci-flow equiv early floorplan-check picture macro-edge-trial abstract-trial model-check outline worst-paths FORCE
FORCE:

include tools/flow.mk
-include tools/sim.mk
include scripts/checks.mk
include scripts/clock_extraction.mk

# hand-off folder for the chip top
MODES := func shift
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v _pins.csv) \
    $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_global.odb
place: $(BUILD)/4_place.odb
timing: $(BUILD)/reports/placed_timing.rpt
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_1_route.odb
eco: $(BUILD)/6_2_eco.odb
gds: $(BUILD)/6_final.gds
handoff: $(HANDOFF_FILES) $(BUILD)/reports/abstract_check.rpt $(BUILD)/reports/outline_check.rpt

# hand-off copies
$(HANDOFF)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.lib: $(FINAL)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the netlist and the parasitics come with the final database, with max RC for ss, nominal for tt and min for ff
$(HANDOFF)/$(DESIGN).v: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $@

$(HANDOFF)/$(DESIGN)_%.spef: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL)$(if $(filter ss_%,$*),,$(if $(filter tt_%,$*),.nom,.min)).spef $@

# abstract and pin order from the final layout, the antenna data from the full abstract of the final stage
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_pins.csv &: $(FINAL).odb scripts/write_abstract.py scripts/check_common.py flow/settings.tcl
	@mkdir -p $(@D)
	openroad -threads $(THREADS) -python -exit scripts/write_abstract.py $(FINAL).def $(FINAL).lef $(HANDOFF)/$(DESIGN).lef \
	  $(HANDOFF)/$(DESIGN)_pins.csv > $(LOGS)/handoff_abstract.log 2>&1 || { tail -20 $(LOGS)/handoff_abstract.log; exit 1; }
	grep -E '^(pins by edge|reserved tracks|obstruction rectangles)' $(LOGS)/handoff_abstract.log

$(BUILD)/reports/abstract_check.rpt: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v scripts/check_abstract.py scripts/check_common.py \
    flow/pins.tcl flow/settings.tcl
	@mkdir -p $(@D)
	python3 scripts/check_abstract.py $(HANDOFF)/$(DESIGN).lef $(FINAL).def $(HANDOFF)/$(DESIGN).v > $@.new; status=$$?; \
	  cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# the outline in the integration notes against the delivered layout
$(BUILD)/reports/outline_check.rpt: $(FINAL).odb doc/integration.rst scripts/outline.py scripts/check_common.py
	@mkdir -p $(@D)
	python3 scripts/outline.py compare $(FINAL).def doc/integration.rst > $@.new; status=$$?; \
	  cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# the flow through global placement with its checks, then the proof of its netlist
ci-flow: global equiv floorplan-check

floorplan-check: $(BUILD)/4_place.odb
	CHECK_DEF=$(BUILD)/2_floorplan.def CHECK_STAGE=floorplan openroad -exit -no_splash scripts/floorplan_check.tcl \
	  > $(LOGS)/floorplan_check_floorplan.log 2>&1 || { grep -v '^\[' $(LOGS)/floorplan_check_floorplan.log | tail -40; exit 1; }
	CHECK_DEF=$(BUILD)/placed.def CHECK_STAGE=placed openroad -exit -no_splash scripts/floorplan_check.tcl \
	  > $(LOGS)/floorplan_check_placed.log 2>&1 || { grep -v '^\[' $(LOGS)/floorplan_check_placed.log | tail -40; exit 1; }
	grep -v '^\[' $(LOGS)/floorplan_check_placed.log
	@# the same check must fail on a bad input: the floorplan with one pointer macro a site right of its offset
	awk '/^ *- u_pointer_store\.u_bank_a_0\.u_macro / { $$7 += 460 } { print }' $(BUILD)/2_floorplan.def > $(BUILD)/floorplan_bad_offset.def
	CHECK_DEF=$(BUILD)/floorplan_bad_offset.def CHECK_STAGE=floorplan openroad -exit -no_splash scripts/floorplan_check.tcl \
	  > $(LOGS)/floorplan_check_bad.log 2>&1; status=$$?; grep '^FAIL' $(LOGS)/floorplan_check_bad.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL macro u_pointer_store.u_bank_a_0.u_macro at x .* is not at its offset' $(LOGS)/floorplan_check_bad.log; \
	  then echo "floorplan check fails the macro off its offset: expected"; else echo "floorplan check passed a macro off its offset (exit $$status)"; exit 1; fi

early: $(BUILD)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

picture: $(BUILD)/4_place.odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/placed.def -rd png=$(BUILD)/placed.png

equiv: $(BUILD)/equiv.stamp

macro-edge-trial: $(FLOW_BUILD)/macro_edge_trial/result.txt

abstract-trial: $(FLOW_BUILD)/abstract_trial/result.txt

model-check: $(foreach corner,$(MODEL_CORNERS),$(BUILD)/reports/model_check_$(corner).rpt)

# the outline's paragraph and vertices in the integration notes, from the final DEF of a signed-off layout
# without a prerequisite on the final stage, so that a finished build folder is read and never rebuilt
OUTLINE_DEF ?= $(BUILD)/6_final.def
outline:
	$(if $(OUTLINE_RUN),,$(error OUTLINE_RUN must give the commit of the sign-off run whose layout $(OUTLINE_DEF) is))
	python3 scripts/outline.py write $(OUTLINE_DEF) doc/integration.rst --run $(OUTLINE_RUN)

# the landing test: function and sign-off's early checks, the flow through placement with its proof and checks
CI_OUT := build/signoff/ci
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT); : > $(CI_OUT)/verdicts.txt; \
	step() { name=$$1; shift; echo "== $$name"; if "$$@" > $(CI_OUT)/$$name.log 2>&1; then echo "$$name PASS" >> $(CI_OUT)/verdicts.txt; \
	  else echo "$$name FAIL" >> $(CI_OUT)/verdicts.txt; fi; tail -25 $(CI_OUT)/$$name.log; }; \
	step function signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function; \
	step four_state $(MAKE) --no-print-directory four-state; \
	step check_cases $(MAKE) --no-print-directory checks-cases; \
	step flow $(MAKE) --no-print-directory ci-flow; \
	step early signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out $(CI_OUT)/early; \
	step placed_checks $(MAKE) --no-print-directory checks-placed; \
	cat $(CI_OUT)/verdicts.txt; \
	passed=$$(grep -c ' PASS$$' $(CI_OUT)/verdicts.txt); failed=$$(grep -c ' FAIL$$' $(CI_OUT)/verdicts.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the whole flow from the RTL to the GDS and the hand-off views, ECO included, then sign-off and the own checks
SIGNOFF_OUT := build/signoff/full
signoff: handoff
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT); status=$$?; \
	  $(MAKE) --no-print-directory checks || status=1; exit $$status

# excerpts of sign-off's timing reports for the run records; RUN_COMMIT names the commit that SIGNOFF_OUT was signed off at
WORST_PATHS := runs/worst_paths_excerpts.rst
worst-paths:
	@test -n "$(RUN_COMMIT)" || { echo "RUN_COMMIT must name the commit of the sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	python3 scripts/worst_paths.py $(SIGNOFF_OUT) $(RUN_COMMIT) --output $(WORST_PATHS)
