# ECO eco2 on the final layout of release 1.2: the unknown-address status bit in spare cells and metal
ECO2 := build/$(DESIGN)_eco2
ECO2_LOGS := $(ECO2)/logs
ECO2_SOURCE := $(ECO2)/source
ECO2_FINAL := $(ECO2)/7_final
ECO2_HANDOFF := $(ECO2)/handoff
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/bench.patch
ECO2_BASE_RECORD := runs/release_1_2.rst

.PHONY: eco2 eco2-source

eco2: $(ECO2_FINAL).gds
eco2-source: $(ECO2)/design.json

$(eval $(call patched_copy,$(ECO2),$(ECO2_PATCHES)))

# the rebuilt release 1.2 layout against its recorded checksum, before any edit
$(ECO2)/reports/base_check.rpt: $(ECO1_FINAL).odb $(ECO2_BASE_RECORD) scripts/check_base.py
	@mkdir -p $(@D) $(ECO2_LOGS)
	python3 scripts/check_base.py $(ECO1_FINAL).def $(ECO2_BASE_RECORD) > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# spares, decode nets, clock leaf, reset and chain link, found on the rebuilt layout of release 1.2
$(ECO2)/plan.tcl $(ECO2)/reports/used_spares.csv &: $(ECO2)/reports/base_check.rpt eco/eco2/plan.py eco/eco2/settings.tcl \
    eco/eco1/settings.tcl scripts/check_common.py flow/settings.tcl
	openroad -threads 4 -python -exit eco/eco2/plan.py $(ECO1_FINAL).def $(ECO2)/plan.tcl $(ECO2)/reports/used_spares.csv \
	  > $(ECO2_LOGS)/plan.log 2>&1 || { tail -20 $(ECO2_LOGS)/plan.log; exit 1; }
	grep -E '^(spare|chain link|reset|spares used)' $(ECO2_LOGS)/plan.log

# the edit: new connections of spares and release 1.2 nets, the touched nets unrouted
ECO2_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/hooks.tcl eco/eco2/settings.tcl
$(ECO2)/7_1_edit.odb: $(ECO2)/plan.tcl eco/eco2/edit.tcl $(ECO2_SCRIPTS)
	$(PNR_ENV) STAGE_INPUT=$(ECO1_FINAL).odb STAGE_OUTPUT=$@ ECO_PLAN=$(ECO2)/plan.tcl ECO_NETS=$(ECO2)/7_1_edit.nets \
	  $(PNR) -exit eco/eco2/edit.tcl > $(ECO2_LOGS)/7_1_edit.log 2>&1 || { tail -30 $(ECO2_LOGS)/7_1_edit.log; exit 1; }
	grep -E '^eco2' $(ECO2_LOGS)/7_1_edit.log

# routing of the touched nets alone in a scratch copy where every other net is fixed, spliced into the edited layout
$(ECO2)/7_2_route.odb: $(ECO2)/7_1_edit.odb eco/eco2/route.tcl eco/eco2/splice.py eco/eco2/load.tcl eco/eco2/read_layout.tcl \
    flow/settings.tcl
	THREADS=$(THREADS) STAGE_INPUT=$(ECO2)/7_1_edit.def STAGE_OUTPUT=$(ECO2)/7_2_scratch.def ECO_NETS=$(ECO2)/7_1_edit.nets \
	  REPORTS=$(ECO2)/reports $(PNR) -exit eco/eco2/route.tcl > $(ECO2_LOGS)/7_2_route.log 2>&1 \
	  || { tail -30 $(ECO2_LOGS)/7_2_route.log; exit 1; }
	grep -E '^eco2|DRT-0199|GRT-0012' $(ECO2_LOGS)/7_2_route.log | tail -4
	python3 eco/eco2/splice.py $(ECO2)/7_1_edit.def $(ECO2)/7_2_scratch.def $(ECO2)/7_1_edit.nets $(ECO2)/7_2_spliced.def
	THREADS=$(THREADS) STAGE_INPUT=$(ECO2)/7_2_spliced.def STAGE_OUTPUT=$@ ECO_PLAN=$(ECO2)/plan.tcl REPORTS=$(ECO2)/reports \
	  $(PNR) -exit eco/eco2/load.tcl > $(ECO2_LOGS)/7_2_load.log 2>&1 || { tail -30 $(ECO2_LOGS)/7_2_load.log; exit 1; }
	grep -E '^eco2|^antenna' $(ECO2_LOGS)/7_2_load.log

# timing through every used spare on the extracted parasitics; a miss stops here
$(ECO2)/reports/timing.rpt: $(ECO2)/7_2_route.odb $(ECO2)/7_2_route.max.spef $(ECO2)/7_2_route.min.spef eco/eco2/timing.tcl \
    $(ECO2_SCRIPTS) $(SDC_FILES)
	$(PNR_ENV) STAGE_INPUT=$< SPEF_STEM=$(ECO2)/7_2_route ECO_PLAN=$(ECO2)/plan.tcl $(PNR) -exit eco/eco2/timing.tcl \
	  > $(ECO2_LOGS)/7_3_timing.log 2>&1 || { grep -E '^eco2|^worst|^tns' $(ECO2_LOGS)/7_3_timing.log; tail -5 $(ECO2_LOGS)/7_3_timing.log; exit 1; }
	grep -E '^eco2|^worst|^tns' $(ECO2_LOGS)/7_3_timing.log > $@
	cat $@

$(ECO2_FINAL).odb: $(ECO2)/7_2_route.odb $(ECO2)/reports/timing.rpt flow/final.tcl $(foreach rc,max nom min,$(ECO2)/7_2_route.$(rc).spef)
	$(PNR_ENV) FLOW_SDC=$(SDC_STEM)_func.sdc STAGE_INPUT=$< STAGE_OUTPUT=$@ SPEF_STEM=$(ECO2)/7_2_route \
	  $(PNR) -exit flow/final.tcl > $(ECO2_LOGS)/7_final.log 2>&1 || { tail -30 $(ECO2_LOGS)/7_final.log; exit 1; }

$(foreach rc,max nom min,$(eval $(call extraction,$(rc),$(ECO2))))
$(eval $(call timing_views,$(ECO2_FINAL),$(ECO2_LOGS)))
$(eval $(call layout_gds,$(ECO2_FINAL),$(ECO2_LOGS)))
$(eval $(call handoff_sdc,$(ECO2_FINAL),$(ECO2_HANDOFF),$(ECO2_LOGS)))

# every spare with its kind and place, the used ones marked with what they became
$(ECO2_HANDOFF)/$(DESIGN)_spares.csv: $(ECO2_FINAL).odb $(ECO2)/reports/used_spares.csv scripts/list_spares.py
	@mkdir -p $(@D)
	python3 scripts/list_spares.py $(ECO2_FINAL).def $@ $(ECO2)/reports/used_spares.csv

# the mask layers that differ from release 1.2, shape for shape
$(ECO2_HANDOFF)/$(DESIGN)_mask_changes.rst: $(ECO2_FINAL).gds $(ECO1_FINAL).gds scripts/compare_masks.py
	@mkdir -p $(@D)
	python3 scripts/compare_masks.py $(ECO1_FINAL).gds $(ECO2_FINAL).gds --output $@ > $(ECO2_LOGS)/mask_changes.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/mask_changes.log; exit 1; }
	grep '^FIGURE' $(ECO2_LOGS)/mask_changes.log
