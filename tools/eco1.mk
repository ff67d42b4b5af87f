# ECO eco1 on the final layout of release 1.1: the revision register and the spare groups
ECO1 := build/$(DESIGN)_eco1
ECO1_LOGS := $(ECO1)/logs
ECO1_SOURCE := $(ECO1)/source
ECO1_FINAL := $(ECO1)/7_final
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/hooks.tcl eco/eco1/settings.tcl
BASE_RECORD := runs/release_1_1.rst

.PHONY: eco1 eco1-source

eco1: $(ECO1_FINAL).gds
eco1-source: $(ECO1)/design.json

# the patched copy of the frozen release 1.1 tree (RTL, bench, model, description) in an ECO's folder, with its
# description naming paths from the project's root, and that copy synthesized as release 1.1 was, for the proof of
# the final netlist
RELEASE_1_1 := release_1_1
define patched_copy
$(1)/source.stamp: FORCE
	$$(call stamp,$(2) eco/eco1/source_design.py $$(shell find $$(RELEASE_1_1) -type f | sort),source)
$(1)/design.json: $(1)/source.stamp
	rm -rf $(1)/source && mkdir -p $(1)/source $(1)/logs
	cp -r $$(RELEASE_1_1)/rtl $$(RELEASE_1_1)/tb $$(RELEASE_1_1)/model $(1)/source/
	sed 's|"$$(RELEASE_1_1)/|"|' $$(RELEASE_1_1)/design.json > $(1)/source/design.json
	for patch in $(2); do patch -s -p1 -d $(1)/source < $$$$patch || exit 1; done
	python3 eco/eco1/source_design.py $(1)/source/design.json $(1)/source > $$@.new && mv $$@.new $$@

$(1)/1_synth.v: $(1)/design.json tools/synth.tcl flow/settings.tcl $$(SDC_FILES) $$(KIT_LIB) $$(KIT_LEF)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$< > $(1)/rtl_files.txt
	THREADS=$$(THREADS) DONT_USE_CELLS="$$(DONT_USE_CELLS)" SYNTH_PARAMETERS="$$(SYNTH_PARAMETERS)" SYNTH_GOAL=$$(SYNTH_GOAL) SYNTH_PERIOD="$$(SYNTH_PERIOD)" \
	  $$(SYNTH) tools/synth.tcl $$(DESIGN) $(1)/rtl_files.txt $$(FLOW_SDC) $(1) > $(1)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(1)/logs/1_synth.log; exit 1; }
endef
$(eval $(call patched_copy,$(ECO1),$(ECO1_PATCHES)))

# the rebuilt release 1.1 layout against its recorded checksum, before any edit
$(ECO1)/reports/base_check.rpt: $(FINAL).odb $(BASE_RECORD) scripts/check_base.py
	@mkdir -p $(@D) $(ECO1_LOGS)
	python3 scripts/check_base.py $(FINAL).def $(BASE_RECORD) > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# places of the spare groups in the gaps of the rows
$(ECO1)/plan.tcl: $(ECO1)/reports/base_check.rpt eco/eco1/place_cells.py eco/eco1/settings.tcl scripts/check_common.py flow/settings.tcl
	openroad -threads 4 -python -exit eco/eco1/place_cells.py $(FINAL).def $@ > $(ECO1_LOGS)/plan.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/plan.log; exit 1; }
	grep -E '^(logic cells|groups|fill cells|cells placed)' $(ECO1_LOGS)/plan.log

# the edit: revision ties, read decode and spares, routed incrementally
$(ECO1)/7_1_edit.odb: $(ECO1)/plan.tcl eco/eco1/edit.tcl $(ECO1_SCRIPTS)
	$(PNR_ENV) STAGE_INPUT=$(FINAL).odb STAGE_OUTPUT=$@ ECO_PLAN=$(ECO1)/plan.tcl $(PNR) -exit eco/eco1/edit.tcl \
	  > $(ECO1_LOGS)/7_1_edit.log 2>&1 || { tail -30 $(ECO1_LOGS)/7_1_edit.log; exit 1; }
	grep -E '^eco|^cells joining|DRT-0199|^antenna' $(ECO1_LOGS)/7_1_edit.log | tail -6

# repair on the extracted parasitics at both corners
$(ECO1)/7_2_repair.odb: $(ECO1)/7_1_edit.odb $(ECO1)/7_1_edit.max.spef $(ECO1)/7_1_edit.min.spef eco/eco1/repair.tcl $(ECO1_SCRIPTS) $(SDC_FILES)
	$(PNR_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ SPEF_STEM=$(ECO1)/7_1_edit $(PNR) -exit eco/eco1/repair.tcl \
	  > $(ECO1_LOGS)/7_2_repair.log 2>&1 || { tail -30 $(ECO1_LOGS)/7_2_repair.log; exit 1; }
	grep -E '^eco1|^worst|^tns|DRT-0199|^antenna' $(ECO1_LOGS)/7_2_repair.log | tail -14

$(ECO1_FINAL).odb: $(ECO1)/7_2_repair.odb flow/final.tcl $(foreach rc,max nom min,$(ECO1)/7_2_repair.$(rc).spef)
	$(PNR_ENV) FLOW_SDC=$(SDC_STEM)_func.sdc STAGE_INPUT=$< STAGE_OUTPUT=$@ SPEF_STEM=$(ECO1)/7_2_repair \
	  $(PNR) -exit flow/final.tcl > $(ECO1_LOGS)/7_final.log 2>&1 || { tail -30 $(ECO1_LOGS)/7_final.log; exit 1; }

$(foreach rc,max nom min,$(eval $(call extraction,$(rc),$(ECO1))))
$(eval $(call timing_views,$(ECO1_FINAL),$(ECO1_LOGS)))
$(eval $(call layout_gds,$(ECO1_FINAL),$(ECO1_LOGS)))
$(eval $(call handoff_sdc,$(ECO1_FINAL),$(ECO1_HANDOFF),$(ECO1_LOGS)))

# every spare with its kind and place, for the chip team
$(ECO1_HANDOFF)/$(DESIGN)_spares.csv: $(ECO1_FINAL).odb scripts/list_spares.py
	@mkdir -p $(@D)
	python3 scripts/list_spares.py $(ECO1_FINAL).def $@
