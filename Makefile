# the block: kidwelly_sde (releases 1.1 to 1.3) or kidwelly_sde48 (the derivative), each with its settings in blocks/
DESIGN ?= kidwelly_sde
DERIVATIVE := kidwelly_sde48
RESPIN := kidwelly_sde_main
GRADE := kidwelly_sde_100mhz
include blocks/$(DESIGN).mk
# the top module: the setting's name unless the setting names another (the respin's kidwelly_sde_main)
TOP := $(or $(BLOCK_TOP),$(DESIGN))
THREADS := 8
BUILD := build/$(DESIGN)
FLOW_BUILD := build/flow
HANDOFF := $(BUILD)/handoff
CLOCK_EXTRACTION := build/clock_extraction
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

.PHONY: ci synth floorplan global place timing path-classes stage-path-classes cts route eco gds handoff signoff ci-flow equiv equiv-final early floorplan-check picture spare-map eco1-function eco2-function macro-edge-trial abstract-trial model-check model-check-case outline worst-paths FORCE
FORCE:

-include tools/sim.mk
include tools/flow.mk
ifeq ($(DESIGN),kidwelly_sde)
include tools/eco1.mk
include tools/eco2.mk
include tools/fold.mk
endif
include scripts/checks.mk
include scripts/clock_extraction.mk

# hand-off folder for the chip top, of a final layout: its stem, its hand-off folder and its log folder
MODES := func shift
handoff_files = $(addprefix $(2)/$(TOP),.gds .lef .v _pins.csv) \
    $(foreach corner,$(MODEL_CORNERS),$(2)/$(TOP)_$(corner).lib $(2)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(MODES),$(2)/$(TOP)_$(mode).sdc)
HANDOFF_FILES := $(call handoff_files,$(FINAL),$(HANDOFF))
ifeq ($(DESIGN),kidwelly_sde)
ECO1_HANDOFF_FILES := $(call handoff_files,$(ECO1_FINAL),$(ECO1_HANDOFF)) $(ECO1_HANDOFF)/$(DESIGN)_spares.csv
ECO2_HANDOFF_FILES := $(call handoff_files,$(ECO2_FINAL),$(ECO2_HANDOFF)) $(ECO2_HANDOFF)/$(DESIGN)_spares.csv \
    $(ECO2_HANDOFF)/$(DESIGN)_mask_changes.rst
ECO_HANDOFF := $(ECO1_HANDOFF_FILES) $(ECO1)/reports/abstract_check.rpt $(ECO1)/reports/outline_check.rpt \
    $(ECO2_HANDOFF_FILES) $(ECO2)/reports/abstract_check.rpt $(ECO2)/reports/outline_check.rpt $(ECO2)/reports/release_check.rpt

# the rebuilt release 1.3 layout against the checksum of its run record, as releases 1.1 and 1.2 are checked before
# the ECOs that start from them
$(ECO2)/reports/release_check.rpt: $(ECO2_FINAL).odb runs/release_1_3.rst scripts/check_base.py
	@mkdir -p $(@D)
	python3 scripts/check_base.py $(ECO2_FINAL).def runs/release_1_3.rst > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@
else
# the hand-off of the derivative and of the respin carries their spare list
ECO_HANDOFF := $(HANDOFF)/$(TOP)_spares.csv

# a released layout against the checksum of its run record
ifneq ($(BLOCK_RELEASE_RECORD),)
ECO_HANDOFF += $(BUILD)/reports/release_check.rpt
$(BUILD)/reports/release_check.rpt: $(FINAL).odb $(BLOCK_RELEASE_RECORD) scripts/check_base.py
	@mkdir -p $(@D)
	python3 scripts/check_base.py $(FINAL).def $(BLOCK_RELEASE_RECORD) > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@
endif
$(HANDOFF)/$(TOP)_spares.csv: $(FINAL).odb scripts/list_spares.py
	@mkdir -p $(@D)
	python3 scripts/list_spares.py $(FINAL).def $@

# the scan chain order, from the delivered netlist, written only once every chain has shifted a pattern through it
ifneq ($(BLOCK_SCAN_ORDER),)
ECO_HANDOFF += $(HANDOFF)/$(TOP)_scan_chains.csv
$(HANDOFF)/$(TOP)_scan_chains.csv: $(HANDOFF)/$(TOP).v scripts/check_scan_shift.py scripts/check_common.py
	@mkdir -p $(@D)
	python3 scripts/check_scan_shift.py $< --work $(BUILD)/scan_order --order $@ > $(LOGS)/handoff_scan_order.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE (scan_order_rows|scan_chains)|CHECK)' $(LOGS)/handoff_scan_order.log; [ $$status -eq 0 ] && test -s $@
endif

# a drop-in replacement's abstract against that of the release it replaces, which must be built first; the comparison
# must fail on the new abstract with one pin moved by a track and with one reserved opening closed
ifneq ($(BLOCK_ABSTRACT_REFERENCE),)
ECO_HANDOFF += $(BUILD)/reports/abstract_compare.rpt
ABSTRACT_CASES := $(BUILD)/abstract_cases
$(BUILD)/reports/abstract_compare.rpt: $(HANDOFF)/$(TOP).lef $(BLOCK_ABSTRACT_REFERENCE) scripts/compare_abstract.py scripts/check_common.py
	@mkdir -p $(@D) $(ABSTRACT_CASES)
	python3 scripts/compare_abstract.py compare $(BLOCK_ABSTRACT_REFERENCE) $< > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ]
	for case in pin_moved opening_closed; do \
	  python3 scripts/compare_abstract.py case $$case $< $(ABSTRACT_CASES)/$$case.lef || exit 1; \
	  python3 scripts/compare_abstract.py compare $(BLOCK_ABSTRACT_REFERENCE) $(ABSTRACT_CASES)/$$case.lef \
	    > $(ABSTRACT_CASES)/$$case.log 2>&1; status=$$?; grep -E '^(MISS|CHECK)' $(ABSTRACT_CASES)/$$case.log | head -4; \
	  if [ $$status -eq 1 ]; then echo "abstract comparison fails the case $$case: expected" | tee -a $@.new; \
	  else echo "abstract comparison did not fail the case $$case (exit $$status)"; exit 1; fi; \
	done
	mv $@.new $@
endif
endif

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_global.odb
place: $(BUILD)/4_place.odb
timing: $(BUILD)/reports/placed_timing.rpt
path-classes: $(BUILD)/reports/placed_path_classes.rpt
stage-path-classes: $(BUILD)/reports/cts_path_classes.rpt $(BUILD)/reports/final_path_classes.rpt
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_1_route.odb
eco: $(BUILD)/6_2_eco.odb
gds: $(BUILD)/6_final.gds
handoff: $(HANDOFF_FILES) $(BUILD)/reports/abstract_check.rpt $(BUILD)/reports/outline_check.rpt $(ECO_HANDOFF)

define handoff_views
$(2)/$(TOP).gds: $(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(TOP)_%.lib: $(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# the netlist and the parasitics come with the final database, with max RC for ss, nominal for tt and min for ff
$(2)/$(TOP).v: $(1).odb
	@mkdir -p $$(@D)
	cp $(1).v $$@

$(2)/$(TOP)_%.spef: $(1).odb
	@mkdir -p $$(@D)
	cp $(1)$$(if $$(filter ss_%,$$*),,$$(if $$(filter tt_%,$$*),.nom,.min)).spef $$@

# abstract and pin order from the final layout, the antenna data from the full abstract of the final stage
$(2)/$(TOP).lef $(2)/$(TOP)_pins.csv &: $(1).odb scripts/write_abstract.py scripts/check_common.py flow/settings.tcl
	@mkdir -p $$(@D)
	openroad -threads $(THREADS) -python -exit scripts/write_abstract.py $(1).def $(1).lef $(2)/$(TOP).lef \
	  $(2)/$(TOP)_pins.csv > $(3)/handoff_abstract.log 2>&1 || { tail -20 $(3)/handoff_abstract.log; exit 1; }
	grep -E '^(pins by edge|reserved tracks|obstruction rectangles)' $(3)/handoff_abstract.log

$(4)/abstract_check.rpt: $(2)/$(TOP).lef $(2)/$(TOP).v scripts/check_abstract.py scripts/check_common.py \
    flow/pins.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	python3 scripts/check_abstract.py $(2)/$(TOP).lef $(1).def $(2)/$(TOP).v > $$@.new; status=$$$$?; \
	  cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

# the outline in the block's integration notes against the delivered layout
$(4)/outline_check.rpt: $(1).odb $(BLOCK_INTEGRATION) scripts/outline.py scripts/check_common.py
	@mkdir -p $$(@D)
	python3 scripts/outline.py compare $(1).def $(BLOCK_INTEGRATION) > $$@.new; status=$$$$?; \
	  cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@
endef
$(eval $(call handoff_views,$(FINAL),$(HANDOFF),$(LOGS),$(BUILD)/reports))
ifeq ($(DESIGN),kidwelly_sde)
$(eval $(call handoff_views,$(ECO1_FINAL),$(ECO1_HANDOFF),$(ECO1_LOGS),$(ECO1)/reports))
$(eval $(call handoff_views,$(ECO2_FINAL),$(ECO2_HANDOFF),$(ECO2_LOGS),$(ECO2)/reports))
endif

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

# the final layout with each spare drawn as a 20 um square, for the integration notes: the ECO eco1's, or the
# derivative's own
ifeq ($(DESIGN),kidwelly_sde)
spare-map: $(ECO1_FINAL).odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(ECO1_FINAL).def -rd png=$(ECO1)/spare_map.png -rd spare_marker=20
else
spare-map: $(FINAL).odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(FINAL).def -rd png=$(BUILD)/spare_map.png -rd spare_marker=20
endif

equiv: $(BUILD)/equiv.stamp

equiv-final: $(BUILD)/equiv_final.stamp

macro-edge-trial: $(FLOW_BUILD)/macro_edge_trial/result.txt

abstract-trial: $(FLOW_BUILD)/abstract_trial/result.txt

model-check: $(foreach corner,$(MODEL_CORNERS),$(BUILD)/reports/model_check_$(corner).rpt)
	@grep -h '^FIGURE' $^

# the outline's paragraph and vertices in the integration notes, from the final DEF of a signed-off layout
# without a prerequisite on the final stage, so that a finished build folder is read and never rebuilt
OUTLINE_DEF ?= $(BUILD)/6_final.def
outline:
	$(if $(OUTLINE_RUN),,$(error OUTLINE_RUN must give the commit of the sign-off run whose layout $(OUTLINE_DEF) is))
	python3 scripts/outline.py write $(OUTLINE_DEF) $(BLOCK_INTEGRATION) --run $(OUTLINE_RUN)

# the landing test: function and sign-off's early checks, the speed grade's testbench at 10.0 ns, and the flow through
# placement with its proof and checks of the two 64-level and 48-level layouts that still change, the speed grade's
# and the derivative's
CI_OUT := build/signoff/ci
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT); : > $(CI_OUT)/verdicts.txt; \
	step() { name=$$1; shift; echo "== $$name"; if "$$@" > $(CI_OUT)/$$name.log 2>&1; then echo "$$name PASS" >> $(CI_OUT)/verdicts.txt; \
	  else echo "$$name FAIL" >> $(CI_OUT)/verdicts.txt; fi; tail -25 $(CI_OUT)/$$name.log; }; \
	step function signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function; \
	step eco1_function $(MAKE) --no-print-directory eco1-function; \
	step eco2_function $(MAKE) --no-print-directory eco2-function; \
	step main_function signoff run signoff/$(RESPIN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/main_function; \
	step grade_function signoff run signoff/$(GRADE).toml --only lock,design,bench --out $(CI_OUT)/grade_function; \
	step derivative_function signoff run signoff/$(DERIVATIVE).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/derivative_function; \
	step four_state $(MAKE) --no-print-directory four-state; \
	step derivative_four_state $(MAKE) --no-print-directory four-state TB_DEFINES=KIDWELLY_SDE48; \
	step check_cases $(MAKE) --no-print-directory checks-cases; \
	step flow $(MAKE) --no-print-directory DESIGN=$(GRADE) ci-flow path-classes; \
	step early signoff run signoff/$(GRADE).toml --early build/$(GRADE)/placed.def --out $(CI_OUT)/early; \
	step placed_checks $(MAKE) --no-print-directory DESIGN=$(GRADE) checks-placed; \
	step derivative_flow $(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) ci-flow; \
	step derivative_early signoff run signoff/$(DERIVATIVE).toml --early build/$(DERIVATIVE)/placed.def --out $(CI_OUT)/derivative_early; \
	step derivative_placed_checks $(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) checks-placed; \
	cat $(CI_OUT)/verdicts.txt; \
	passed=$$(grep -c ' PASS$$' $(CI_OUT)/verdicts.txt); failed=$$(grep -c ' FAIL$$' $(CI_OUT)/verdicts.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the function checks of each ECO's patched copy of the RTL and bench
eco1-function: eco1-source
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco1_function

eco2-function: eco2-source
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco2_function

# the whole flow from the RTL to the GDS and the hand-off views of both blocks, ECOs, respin and speed grade included,
# with the released layouts against their recorded checksums, the fold proof with its bad case, the respin's and the
# grade's proofs of their final netlists and the testbench's failing cases, then sign-off of the six configurations and
# the own checks of the six layouts; two sign-off runs at a time, since three side by side ran out of memory on a 47 GB
# machine
ECO1_SIGNOFF_OUT := build/signoff/eco1
ECO2_SIGNOFF_OUT := build/signoff/eco2
DERIVATIVE_LOGS := build/$(DERIVATIVE)/logs
RESPIN_LOGS := build/$(RESPIN)/logs
GRADE_LOGS := build/$(GRADE)/logs
signoff: handoff $(ECO1)/design.json $(ECO1)/1_synth.v $(ECO2)/design.json $(ECO2)/1_synth.v fold fold-bad bench-cases
	$(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) handoff
	$(MAKE) --no-print-directory DESIGN=$(RESPIN) handoff equiv-final
	$(MAKE) --no-print-directory DESIGN=$(GRADE) handoff equiv-final
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) > $(LOGS)/signoff.log 2>&1 & base=$$!; \
	  signoff run signoff/$(DESIGN)_eco1.toml --out $(ECO1_SIGNOFF_OUT) > $(ECO1_LOGS)/signoff.log 2>&1 & eco1=$$!; \
	  wait $$base; status=$$?; \
	  signoff run signoff/$(DESIGN)_eco2.toml --out $(ECO2_SIGNOFF_OUT) > $(ECO2_LOGS)/signoff.log 2>&1 & eco2=$$!; \
	  wait $$eco1 || status=1; \
	  signoff run signoff/$(DERIVATIVE).toml --out build/signoff/$(DERIVATIVE) > $(DERIVATIVE_LOGS)/signoff.log 2>&1 & derivative=$$!; \
	  wait $$eco2 || status=1; \
	  signoff run signoff/$(RESPIN).toml --out build/signoff/$(RESPIN) > $(RESPIN_LOGS)/signoff.log 2>&1 & respin=$$!; \
	  wait $$derivative || status=1; \
	  signoff run signoff/$(GRADE).toml --out build/signoff/$(GRADE) > $(GRADE_LOGS)/signoff.log 2>&1 & grade=$$!; \
	  wait $$respin || status=1; wait $$grade || status=1; \
	  tail -3 $(LOGS)/signoff.log $(ECO1_LOGS)/signoff.log $(ECO2_LOGS)/signoff.log $(DERIVATIVE_LOGS)/signoff.log \
	    $(RESPIN_LOGS)/signoff.log $(GRADE_LOGS)/signoff.log; \
	  $(MAKE) --no-print-directory checks || status=1; \
	  $(MAKE) --no-print-directory checks-eco1 || status=1; \
	  $(MAKE) --no-print-directory checks-eco2 || status=1; \
	  $(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) checks || status=1; \
	  $(MAKE) --no-print-directory DESIGN=$(RESPIN) checks || status=1; \
	  $(MAKE) --no-print-directory DESIGN=$(GRADE) checks || status=1; exit $$status

# excerpts of sign-off's timing reports for the run records; RUN_COMMIT names the commit that SIGNOFF_OUT was signed off at
WORST_PATHS := runs/worst_paths_excerpts.rst
worst-paths:
	@test -n "$(RUN_COMMIT)" || { echo "RUN_COMMIT must name the commit of the sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	python3 scripts/worst_paths.py $(SIGNOFF_OUT) $(RUN_COMMIT) --output $(WORST_PATHS) $(if $(WORST_PATHS_TITLE),--title "$(WORST_PATHS_TITLE)")
