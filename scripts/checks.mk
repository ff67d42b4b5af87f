# project checks of the targets that sign-off does not measure

BUILD ?= build/kidwelly_sde
CHECKS_DIR := $(BLOCK_CHECKS)
CHECKS_LOGS := $(CHECKS_DIR)/logs
CHECKS_OPENROAD := openroad -threads 4 -python -exit
CHECK_START_DEF ?= $(BUILD)/2_floorplan.def
CHECK_FINAL_DEF ?= $(BUILD)/6_final.def
# the clock tree is judged on sign-off's extraction at the slow corner, which a full sign-off run writes first
CHECK_SPEF ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
CHECK_REPORTS ?= $(BUILD)/reports
# set for a layout that carries spare groups, and the list of the spares that an ECO has used
CHECK_SPARES ?= $(BLOCK_SPARES)
CHECK_SPARES_USED ?=
# set where the checked layout is the block's final layout, whose timing views the model check compares; the ECOs'
# checks leave it empty
CHECK_MODEL ?= 1
# the block setting's core_clk insertion window, if narrower than the 3.4 to 3.6 ns of releases 1.1 to 1.3 and 2.0
CHECK_CLOCK_WINDOW ?= $(BLOCK_CLOCK_WINDOW)
CHECKS_VERDICTS := $(CHECKS_DIR)/verdicts.txt

.PHONY: checks checks-eco1 checks-eco2 checks-cases checks-placed

# a check passes on exit status 0 only, so a crash or a missing input counts as failed
define run_check
	@$(2) > $(CHECKS_LOGS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|MISS|CHECK|USED) ' $(CHECKS_LOGS)/$(1).log; \
	  if [ $$status -eq 0 ]; then echo "$(1) PASS" >> $(CHECKS_VERDICTS); else echo "$(1) FAIL" >> $(CHECKS_VERDICTS); fi
endef

checks:
	@rm -rf $(CHECKS_LOGS) $(CHECKS_VERDICTS) && mkdir -p $(CHECKS_LOGS) $(CHECK_REPORTS)
	@python3 scripts/manufacturability_report.py --start $(CHECK_START_DEF) --final $(CHECK_FINAL_DEF) \
	  --output $(CHECK_REPORTS)/manufacturability.rst --logs $(CHECKS_LOGS) --verdicts $(CHECKS_VERDICTS) \
	  > $(CHECKS_LOGS)/manufacturability_report.log 2>&1; status=$$?; \
	  cat $(CHECKS_LOGS)/manufacturability_report.log; \
	  if [ $$status -eq 0 ]; then echo "manufacturability_report PASS" >> $(CHECKS_VERDICTS); \
	  else echo "manufacturability_report FAIL" >> $(CHECKS_VERDICTS); fi
	$(call run_check,clock_tree,$(CHECKS_OPENROAD) scripts/check_clock_tree.py $(CHECK_FINAL_DEF) "$(CHECK_SPEF)" \
	  $(if $(CHECK_CLOCK_WINDOW),--window $(CHECK_CLOCK_WINDOW)))
	$(call run_check,scan_netlist,$(CHECKS_OPENROAD) scripts/check_netlist.py $(CHECK_FINAL_DEF) $(CHECKS_DIR)/final.v)
	$(call run_check,scan_shift,python3 scripts/check_scan_shift.py $(CHECKS_DIR)/final.v --work $(CHECKS_DIR)/scan)
	$(call run_check,four_state_netlist,$(MAKE) --no-print-directory -f tools/sim.mk four-state-netlist TB_DEFINES="$(BLOCK_DEFINES)" \
	  FOUR_STATE_NETLIST=$(CHECKS_DIR)/final.v FOUR_STATE_DIR=$(CHECKS_DIR)/four_state)
	@# its own bad case: the same netlist with the driver of ring_out_valid cut must fail it
	$(call run_check,four_state_netlist_cut,$(MAKE) --no-print-directory -f tools/sim.mk four-state-netlist-cut TB_DEFINES="$(BLOCK_DEFINES)" \
	  FOUR_STATE_NETLIST=$(CHECKS_DIR)/final.v FOUR_STATE_DIR=$(CHECKS_DIR)/four_state_cut)
	@# sign-off lists only the SRAM inputs over the Liberty's limits, so every input is timed here against the flow's bound
	$(call run_check,sram_slew,$(CHECKS_OPENROAD) scripts/check_sram_slew.py $(SIGNOFF_OUT)/timing/func/ss_100C_1v60/max_slew.rpt \
	  $(SIGNOFF_OUT)/timing/shift/ss_100C_1v60/max_slew.rpt --layout $(CHECK_FINAL_DEF) --spef $(CHECK_SPEF))
	@# the timing views against the block's own timing, and the check's own bad case: a view of the other block's cell
	$(if $(CHECK_MODEL),$(call run_check,model_check,$(MAKE) --no-print-directory model-check))
	$(if $(CHECK_MODEL),$(call run_check,model_check_cell_case,$(MAKE) --no-print-directory model-check-case))
	$(if $(CHECK_SPARES),$(call run_check,spares,$(CHECKS_OPENROAD) scripts/check_spares.py $(CHECK_FINAL_DEF)$(if $(CHECK_SPARES_USED), --used $(CHECK_SPARES_USED))))
	@cat $(CHECKS_VERDICTS)
	@passed=$$(grep -c ' PASS$$' $(CHECKS_VERDICTS)); failed=$$(grep -c ' FAIL$$' $(CHECKS_VERDICTS)); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the same checks on the final layout of the ECO, against its own sign-off run, with the spare check
checks-eco1:
	@$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks_eco1 CHECK_FINAL_DEF=$(ECO1_FINAL).def \
	  CHECK_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
	  CHECK_REPORTS=$(ECO1)/reports CHECK_SPARES=1 CHECK_MODEL=

# the metal-only ECO, whose spare check reads the list of the spares it used
checks-eco2:
	@$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks_eco2 CHECK_FINAL_DEF=$(ECO2_FINAL).def \
	  CHECK_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
	  CHECK_REPORTS=$(ECO2)/reports CHECK_SPARES=1 CHECK_SPARES_USED=$(ECO2)/reports/used_spares.csv CHECK_MODEL=

# each check once on a bad input of its own, which it must fail, and on a good one where there is one
CASES := tests/cases
CASES_DIR := $(CHECKS_DIR)/cases
CASES_VERDICTS := $(CASES_DIR)/verdicts.txt

define run_case
	@$(3) > $(CASES_DIR)/$(1).log 2>&1; status=$$?; \
	  if { [ $(2) = pass ] && [ $$status -eq 0 ]; } || { [ $(2) = fail ] && [ $$status -eq 1 ]; }; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$(1): expected $(2), exit $$status, $$(grep -E '^CHECK ' $(CASES_DIR)/$(1).log | tail -1)"; \
	  echo "$(1) $$verdict" >> $(CASES_VERDICTS)
endef

checks-cases:
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)
	$(call run_case,utilization_low,fail,$(CHECKS_OPENROAD) scripts/check_utilization.py start $(CASES)/utilization_low.def)
	$(call run_case,utilization_good,pass,$(CHECKS_OPENROAD) scripts/check_utilization.py start $(CASES)/utilization_good.def)
	$(call run_case,reserved_track_wire,fail,$(CHECKS_OPENROAD) scripts/check_reserved_tracks.py $(CASES)/reserved_track_wire.def)
	$(call run_case,reserved_track_clear,pass,$(CHECKS_OPENROAD) scripts/check_reserved_tracks.py $(CASES)/reserved_track_clear.def)
	$(call run_case,clock_trunk_met2,fail,$(CHECKS_OPENROAD) scripts/check_clock_layers.py $(CASES)/clock_trunk_met2.def)
	$(call run_case,clock_trunk_met4,pass,$(CHECKS_OPENROAD) scripts/check_clock_layers.py $(CASES)/clock_trunk_met4.def)
	$(call run_case,clock_trunk_release_1_0,fail,$(CHECKS_OPENROAD) scripts/check_clock_layers.py $(CASES)/clock_trunk_release_1_0.def)
	$(call run_case,padding_missing,fail,$(CHECKS_OPENROAD) scripts/check_padding.py $(CASES)/padding_missing.def)
	$(call run_case,padding_kept,pass,$(CHECKS_OPENROAD) scripts/check_padding.py $(CASES)/padding_kept.def)
	$(call run_case,spare_far,fail,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_far.def)
	$(call run_case,spare_untied,fail,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_untied.def)
	$(call run_case,spare_loaded,fail,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_loaded.def)
	$(call run_case,spare_padding,fail,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_padding.def)
	$(call run_case,spare_good,pass,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_good.def)
	$(call run_case,spare_used_tied,fail,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_used_tied.def --used $(CASES)/spare_used.csv)
	$(call run_case,spare_used_open,fail,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_used_open.def --used $(CASES)/spare_used.csv)
	$(call run_case,spare_used_loaded,fail,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_used_loaded.def --used $(CASES)/spare_used.csv)
	$(call run_case,spare_used_unlisted,fail,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_used_good.def)
	$(call run_case,spare_used_good,pass,$(CHECKS_OPENROAD) scripts/check_spares.py $(CASES)/spare_used_good.def --used $(CASES)/spare_used.csv)
	$(call run_case,clock_tree_short,fail,$(CHECKS_OPENROAD) scripts/check_clock_tree.py $(CASES)/clock_tree_short.def "" $(CASES)/clock_tree.sdc)
	$(call run_case,clock_tree_delayed,pass,$(CHECKS_OPENROAD) scripts/check_clock_tree.py $(CASES)/clock_tree_delayed.def "" $(CASES)/clock_tree.sdc)
	$(call run_case,clock_tree_late,pass,$(CHECKS_OPENROAD) scripts/check_clock_tree.py $(CASES)/clock_tree_delayed.def "" $(CASES)/clock_tree_late.sdc)
	$(call run_case,clock_tree_late_window,fail,$(CHECKS_OPENROAD) scripts/check_clock_tree.py $(CASES)/clock_tree_delayed.def "" $(CASES)/clock_tree_late.sdc \
	  --window 3.45 3.55)
	$(call run_case,scan_chain_enable_low,fail,python3 scripts/check_scan_shift.py $(CASES)/scan_chain_enable_low.v --chains core_clk=2$(comma)ring_clk=1 --work $(CASES_DIR)/scan_enable_low)
	$(call run_case,scan_chain_wrong_clock,fail,python3 scripts/check_scan_shift.py $(CASES)/scan_chain_wrong_clock.v --chains core_clk=2$(comma)ring_clk=1 --work $(CASES_DIR)/scan_wrong_clock)
	$(call run_case,scan_chain_good,pass,python3 scripts/check_scan_shift.py $(CASES)/scan_chain_good.v --chains core_clk=2$(comma)ring_clk=1 --work $(CASES_DIR)/scan_good)
	$(call run_case,scan_chain_off_chain,fail,python3 scripts/check_scan_shift.py $(CASES)/scan_chain_off_chain.v --chains core_clk=2$(comma)ring_clk=1 --work $(CASES_DIR)/scan_off_chain)
	$(call run_case,scan_chain_spare_clocked,fail,python3 scripts/check_scan_shift.py $(CASES)/scan_chain_spare_clocked.v --chains core_clk=2$(comma)ring_clk=1 --work $(CASES_DIR)/scan_spare_clocked)
	$(call run_case,scan_chain_spare,pass,python3 scripts/check_scan_shift.py $(CASES)/scan_chain_spare.v --chains core_clk=2$(comma)ring_clk=1 --work $(CASES_DIR)/scan_spare)
	@# the scan order of the hand-off is written only for chains that shift: none for a netlist with a flop off its chain
	$(call run_case,scan_order_off_chain,fail,sh -c 'rm -f $(CASES_DIR)/scan_order_off_chain.csv; \
	  python3 scripts/check_scan_shift.py $(CASES)/scan_chain_off_chain.v --chains core_clk=2$(comma)ring_clk=1 --work $(CASES_DIR)/scan_order_off \
	  --order $(CASES_DIR)/scan_order_off_chain.csv; status=$$?; \
	  if [ -e $(CASES_DIR)/scan_order_off_chain.csv ]; then echo "CHECK scan_order FAIL: order written for a failing chain"; exit 3; fi; exit $$status')
	$(call run_case,scan_order_good,pass,sh -c 'python3 scripts/check_scan_shift.py $(CASES)/scan_chain_good.v --chains core_clk=2$(comma)ring_clk=1 \
	  --work $(CASES_DIR)/scan_order_good --order $(CASES_DIR)/scan_order_good.csv && test $$(grep -c "^[0-9]" $(CASES_DIR)/scan_order_good.csv) -gt 0')
	$(call run_case,scan_chain_spare_chained,pass,python3 scripts/check_scan_shift.py $(CASES)/scan_chain_spare_chained.v --chains core_clk=2$(comma)ring_clk=1 --work $(CASES_DIR)/scan_spare_chained)
	$(call run_case,abstract_full_box,fail,python3 scripts/check_abstract.py $(CASES)/abstract_full_box.lef $(CASES)/abstract_die.def $(CASES)/abstract_ports.v)
	$(call run_case,abstract_good,pass,python3 scripts/check_abstract.py $(CASES)/abstract_good.lef $(CASES)/abstract_die.def $(CASES)/abstract_ports.v)
	$(call run_case,outline_upright,fail,python3 scripts/outline.py compare $(CASES)/outline_turned.def $(CASES)/outline_upright.rst)
	$(call run_case,outline_turned,pass,python3 scripts/outline.py compare $(CASES)/outline_turned.def $(CASES)/outline_turned.rst)
	$(call run_case,outline_other_block,fail,python3 scripts/outline.py compare $(CASES)/outline_kidwelly_sde48.def doc/integration.rst)
	$(call run_case,outline_derivative,pass,python3 scripts/outline.py compare $(CASES)/outline_kidwelly_sde48.def doc/integration48.rst)
	$(call run_case,sram_slew_release_1_0,fail,python3 scripts/check_sram_slew.py $(CASES)/sram_slew_release_1_0.rpt)
	$(call run_case,sram_slew_within_bound,pass,python3 scripts/check_sram_slew.py $(CASES)/sram_slew_within_bound.rpt)
	$(call run_case,base_changed,fail,python3 scripts/check_base.py $(CASES)/padding_kept.def runs/release_1_1.rst)
	$(call run_case,base_changed_release_1_2,fail,python3 scripts/check_base.py $(CASES)/padding_kept.def runs/release_1_2.rst)
	$(call run_case,base_changed_release_1_3,fail,python3 scripts/check_base.py $(CASES)/padding_kept.def runs/release_1_3.rst)
	$(call run_case,base_changed_release_1_4,fail,python3 scripts/check_base.py $(CASES)/padding_kept.def runs/release_1_4.rst)
	$(call run_case,base_changed_release_2_0,fail,python3 scripts/check_base.py $(CASES)/padding_kept.def runs/release_2_0.rst)
	$(call run_case,base_changed_release_3_0,fail,python3 scripts/check_base.py $(CASES)/padding_kept.def runs/release_3_0.rst)
	$(call run_case,manufacturability_unrouted,fail,python3 scripts/manufacturability_report.py --start $(CASES)/utilization_good.def \
	  --final $(CASES)/padding_kept.def --output $(CASES_DIR)/manufacturability.rst --logs $(CASES_DIR)/report --verdicts $(CASES_DIR)/report_verdicts.txt)
	@passed=$$(grep -c ' PASS$$' $(CASES_VERDICTS)); failed=$$(grep -c ' FAIL$$' $(CASES_VERDICTS)); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

comma := ,

# the placed design in CI: utilization, reserved tracks, padding and the chains
CHECK_PLACED_DEF ?= $(BUILD)/placed.def
checks-placed:
	@rm -rf $(CHECKS_LOGS) $(CHECKS_VERDICTS) && mkdir -p $(CHECKS_LOGS)
	$(call run_check,utilization_start,$(CHECKS_OPENROAD) scripts/check_utilization.py start $(CHECK_START_DEF))
	$(call run_check,reserved_tracks,$(CHECKS_OPENROAD) scripts/check_reserved_tracks.py $(CHECK_PLACED_DEF))
	$(call run_check,padding,$(CHECKS_OPENROAD) scripts/check_padding.py $(CHECK_PLACED_DEF))
	$(call run_check,scan_netlist,$(CHECKS_OPENROAD) scripts/check_netlist.py $(CHECK_PLACED_DEF) $(CHECKS_DIR)/placed.v)
	$(call run_check,scan_shift,python3 scripts/check_scan_shift.py $(CHECKS_DIR)/placed.v --work $(CHECKS_DIR)/scan)
	@cat $(CHECKS_VERDICTS)
	@passed=$$(grep -c ' PASS$$' $(CHECKS_VERDICTS)); failed=$$(grep -c ' FAIL$$' $(CHECKS_VERDICTS)); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0
