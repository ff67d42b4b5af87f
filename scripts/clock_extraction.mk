# the core_clk reading of the final layout with each extraction at the slow corner, and single-wire layouts

CLOCK_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CLOCK_LAYOUT ?= $(BUILD)/6_final.def
CLOCK_SPEF_flow ?= $(BUILD)/6_final.spef
CLOCK_SPEF_signoff ?= build/signoff/full/parasitics/ss_100C_1v60.spef
CLOCK_SPEF_openroad := $(CLOCK_EXTRACTION)/openroad.spef
CLOCK_FAST_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
CLOCK_FAST_SPEF_flow ?= $(BUILD)/6_final.min.spef
CLOCK_FAST_SPEF_signoff ?= build/signoff/full/parasitics/ff_n40C_1v95.spef
CLOCK_FAST_SPEF_openroad := $(CLOCK_EXTRACTION)/openroad_min.spef
CLOCK_OPENROAD := openroad -no_splash -exit
CLOCK_ENV = THREADS=4 LAYOUT=$(CLOCK_LAYOUT) SDC=constraints/$(DESIGN)_func.sdc

.PHONY: clock-extraction

$(CLOCK_EXTRACTION)/openroad.spef: $(CLOCK_LAYOUT) flow/extract.tcl
	@mkdir -p $(@D)
	THREADS=4 LAYOUT=$< RULES=$(CLOCK_RULES) CUT_RESISTANCE=platform SPEF=$@ \
	  $(CLOCK_OPENROAD) flow/extract.tcl > $(@D)/openroad_extraction.log 2>&1 || { tail -20 $(@D)/openroad_extraction.log; exit 1; }
$(CLOCK_EXTRACTION)/openroad_min.spef: $(CLOCK_LAYOUT) flow/extract.tcl
	@mkdir -p $(@D)
	THREADS=4 LAYOUT=$< RULES=$(CLOCK_FAST_RULES) CUT_RESISTANCE=platform SPEF=$@ \
	  $(CLOCK_OPENROAD) flow/extract.tcl > $(@D)/openroad_min_extraction.log 2>&1 || { tail -20 $(@D)/openroad_min_extraction.log; exit 1; }

# timing of each extraction on the same layout, corner and constraints, and again with the couplings left out
$(CLOCK_EXTRACTION)/arrival_flow.tsv: $(CLOCK_SPEF_flow)
$(CLOCK_EXTRACTION)/arrival_signoff.tsv: $(CLOCK_SPEF_signoff)
$(CLOCK_EXTRACTION)/arrival_openroad.tsv: $(CLOCK_EXTRACTION)/openroad.spef
$(CLOCK_EXTRACTION)/arrival_%.tsv: scripts/clock_arrival.tcl $(CLOCK_LAYOUT)
	@mkdir -p $(@D)
	$(CLOCK_ENV) SPEF=$(CLOCK_SPEF_$*) OUT=$@ $(CLOCK_OPENROAD) scripts/clock_arrival.tcl > $(@D)/arrival_$*.log 2>&1 \
	  || { tail -20 $(@D)/arrival_$*.log; exit 1; }
$(CLOCK_EXTRACTION)/uncoupled_%.tsv: $(CLOCK_EXTRACTION)/arrival_%.tsv
	$(CLOCK_ENV) SPEF=$(CLOCK_SPEF_$*) COUPLING_FACTOR=0 OUT=$@ $(CLOCK_OPENROAD) scripts/clock_arrival.tcl > $(@D)/uncoupled_$*.log 2>&1 \
	  || { tail -20 $(@D)/uncoupled_$*.log; exit 1; }

$(CLOCK_EXTRACTION)/flow_signoff.txt: $(CLOCK_EXTRACTION)/arrival_flow.tsv $(CLOCK_EXTRACTION)/arrival_signoff.tsv scripts/compare_parasitics.py
	python3 scripts/compare_parasitics.py --spef $(CLOCK_SPEF_flow) $(CLOCK_SPEF_signoff) \
	  --arrivals $(CLOCK_EXTRACTION)/arrival_flow.tsv $(CLOCK_EXTRACTION)/arrival_signoff.tsv --labels flow signoff \
	  --nets-out $(CLOCK_EXTRACTION)/clock_nets.tsv > $@.new && mv $@.new $@

# each share of the clock nets' parasitics brought to sign-off's per-net totals on its own
CLOCK_SHARES := resistance ground coupling capacitance
$(CLOCK_EXTRACTION)/scaled_%.spef: $(CLOCK_EXTRACTION)/flow_signoff.txt scripts/scale_parasitics.py
	python3 scripts/scale_parasitics.py $(CLOCK_SPEF_flow) $(CLOCK_EXTRACTION)/clock_nets.tsv $@ --labels flow signoff --scale $*
$(CLOCK_EXTRACTION)/scaled_%.tsv: $(CLOCK_EXTRACTION)/scaled_%.spef scripts/clock_arrival.tcl $(CLOCK_LAYOUT)
	$(CLOCK_ENV) SPEF=$< OUT=$@ $(CLOCK_OPENROAD) scripts/clock_arrival.tcl > $(@D)/scaled_$*.log 2>&1 \
	  || { tail -20 $(@D)/scaled_$*.log; exit 1; }

# single wires with neighbours, each extracted alone
CLOCK_PROBE := $(CLOCK_EXTRACTION)/probe
$(CLOCK_PROBE)/cases.txt: scripts/extraction_probe.py
	python3 scripts/extraction_probe.py $(CLOCK_PROBE) --write
$(CLOCK_PROBE)/openroad.stamp: $(CLOCK_PROBE)/cases.txt flow/extract.tcl
	for case in $$(cat $<); do \
	  THREADS=2 LAYOUT=$(CLOCK_PROBE)/$$case.def RULES=$(CLOCK_RULES) SPEF=$(CLOCK_PROBE)/$$case.openroad.spef \
	    $(CLOCK_OPENROAD) flow/extract.tcl > $(CLOCK_PROBE)/$$case.openroad.log 2>&1 \
	    || { tail -20 $(CLOCK_PROBE)/$$case.openroad.log; exit 1; }; \
	done
	touch $@

# every reading must be there: a run that left none fails
clock-extraction: $(CLOCK_EXTRACTION)/flow_signoff.txt $(CLOCK_PROBE)/openroad.stamp \
    $(foreach label,flow signoff openroad,$(CLOCK_EXTRACTION)/arrival_$(label).tsv $(CLOCK_EXTRACTION)/uncoupled_$(label).tsv) \
    $(foreach share,$(CLOCK_SHARES),$(CLOCK_EXTRACTION)/scaled_$(share).tsv)
	@for log in $(patsubst %.tsv,%.log,$(filter %.tsv,$^)); do \
	  grep -H '^core_clk registers' $$log || { echo "$$log: no reading"; exit 1; }; done
	@cat $(filter %.txt,$^)
