# the fold proof: the main line at 64 levels carries the function of release 1.3 and the one change of release 1.4.
# Its synthesis is proved equal to the synthesis of release 1.3's patched copy with one more patch, which sets REVISION
# to 0x14, read as the reference; the proof reruns whenever the main line's RTL changes. Its folder is not the
# respin's (build/kidwelly_sde_main)
FOLD := build/fold
FOLD_REFERENCE := build/fold_reference
FOLD_PATCHES := $(ECO2_PATCHES) eco/fold/revision_0014.patch
FOLD_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: fold fold-bad
fold: $(FOLD)/equiv.stamp
fold-bad: $(FOLD)/bad/verdict.txt

$(eval $(call patched_copy,$(FOLD_REFERENCE),$(FOLD_PATCHES)))

# synthesis of a copy of the main line: its folder and its RTL files
define fold_synth
$(1)/1_synth.v: $(2) design.json tools/synth.tcl flow/settings.tcl $$(SDC_FILES) $$(KIT_LIB) $$(KIT_LEF)
	@mkdir -p $(1)/logs
	printf '%s\n' $(2) > $(1)/rtl_files.txt
	rm -rf $(1)/stages
	THREADS=$$(THREADS) DONT_USE_CELLS="$$(DONT_USE_CELLS)" SYNTH_PARAMETERS="$$(SYNTH_PARAMETERS)" SYNTH_GOAL=$$(SYNTH_GOAL) \
	  SYNTH_PERIOD="$$(SYNTH_PERIOD)" $$(SYNTH) tools/synth.tcl kidwelly_sde $(1)/rtl_files.txt $$(FLOW_SDC) $(1) \
	  > $(1)/logs/1_synth.log 2>&1 || { tail -30 $(1)/logs/1_synth.log; exit 1; }
	grep -E 'FLOW-040' $(1)/logs/1_synth.log
endef
$(eval $(call fold_synth,$(FOLD),$(FOLD_FILES)))

# the proof of a folder's synthesis against the reference; the job's verdict is left in the folder's verdict.txt
define fold_proof
	rm -rf $(1)/equiv && mkdir -p $(1)/equiv/in
	$(SYNTH) ref --top kidwelly_sde --lib $(SLOW_LIB) --lib $(KIT_LIB) -o $(1)/equiv/in/reference.v \
	  $(FOLD_REFERENCE)/1_synth.v > $(1)/logs/equiv_reference.log 2>&1 || { tail -20 $(1)/logs/equiv_reference.log; exit 1; }
	cp $(1)/1_synth.v $(1)/equiv/in/netlist.v
	cp -r $(1)/stages $(1)/equiv/in/stages
	cp $(SLOW_LIB) $(1)/equiv/in/cells.lib
	cp $(KIT_LIB) $(1)/equiv/in/sram.lib
	cp tools/equiv.yaml $(1)/equiv/job.yaml
	cd $(1)/equiv && $(EQUIV) --config job.yaml > run.log 2>&1; echo "exit $$?" > ../verdict.txt
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["verdict"], report["end"])' \
	  $(1)/equiv/report.json >> $(1)/verdict.txt || echo "no report" >> $(1)/verdict.txt
	tail -3 $(1)/equiv/run.log; cat $(1)/verdict.txt
endef

$(FOLD)/equiv.stamp: $(FOLD)/1_synth.v $(FOLD_REFERENCE)/1_synth.v tools/equiv.yaml
	$(call fold_proof,$(FOLD))
	grep -qx 'exit 0' $(FOLD)/verdict.txt && grep -qx 'EQUIVALENT pass' $(FOLD)/verdict.txt
	touch $@

# the proof's bad case: the main line with a second REVISION bit altered (bit 6, 0x54 in place of 0x14) must be found
# not equivalent, with a counterexample and not for want of an answer
FOLD_BAD := $(FOLD)/bad
$(FOLD_BAD)/source.stamp: $(FOLD_FILES) tests/cases/fold_revision_bit6.patch
	rm -rf $(FOLD_BAD) && mkdir -p $(FOLD_BAD)/source
	cp -r rtl $(FOLD_BAD)/source/
	patch -s -p1 -d $(FOLD_BAD)/source < tests/cases/fold_revision_bit6.patch
	touch $@
$(addprefix $(FOLD_BAD)/source/,$(FOLD_FILES)): $(FOLD_BAD)/source.stamp ;
$(eval $(call fold_synth,$(FOLD_BAD),$(addprefix $(FOLD_BAD)/source/,$(FOLD_FILES))))
$(FOLD_BAD)/verdict.txt: $(FOLD_BAD)/1_synth.v $(FOLD_REFERENCE)/1_synth.v tools/equiv.yaml
	$(call fold_proof,$(FOLD_BAD))
	@if grep -qx 'NOT-EQUIVALENT fail' $@; then echo "fold proof fails the second REVISION bit: expected"; \
	  else echo "fold proof did not find the second REVISION bit"; mv $@ $@.wrong; exit 1; fi
