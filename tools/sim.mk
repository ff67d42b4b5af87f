# TB_DEFINES=KIDWELLY_SDE48 gives the 48-level block, built in a folder of its own
TB_DEFINES ?=
TB_DEFINE_FLAGS := $(addprefix -D,$(TB_DEFINES))
TB_BUILD ?= build/tb$(subst $(eval) ,,$(addprefix _,$(TB_DEFINES)))
TB_THREADS ?= 4
TB_PERIOD_NS ?= 12.345
PDK_ROOT ?= /opt/pdk

# a run is TEST or TEST-SEED; the fourth random run clocks the core at 14.2 ns, as the design description does
TB_RUNS ?= workload ring settings levels video resets review handshake random random-2 random-3 random-4

SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TB_RTL_FILES := $(shell cat rtl/files.f)
TB_FILES := model/kidwelly_sde_model.sv tb/kidwelly_sde_tb.sv
KIT_MODELS := -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL)

TB_BINARY := $(TB_BUILD)/verilator/kidwelly_sde_tb

FORCE:

.PHONY: tb-build tb-run tb-poppy bench-cases four-state four-state-selftest four-state-netlist four-state-netlist-cut

# a change of TB_DEFINES alone rebuilds
$(TB_BUILD)/defines: FORCE
	mkdir -p $(TB_BUILD)
	echo '$(TB_DEFINES)' | cmp -s - $@ || echo '$(TB_DEFINES)' > $@

$(TB_BINARY): $(TB_RTL_FILES) $(TB_FILES) rtl/files.f $(TB_BUILD)/defines
	verilator --binary --timing -j $(TB_THREADS) --top-module kidwelly_sde_tb \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(KIT_MODELS) $(TB_DEFINE_FLAGS) \
	  $(TB_RTL_FILES) $(TB_FILES) --Mdir $(TB_BUILD)/verilator -o kidwelly_sde_tb > $(TB_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(TB_BUILD)/verilator.log; exit 1; }

tb-build: $(TB_BINARY)

# each run passes when its last bench line is BENCH PASS
tb-run: $(TB_BINARY)
	mkdir -p $(TB_BUILD)/runs
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  case $$run in *-*) args="+test=$${run%%-*} +seed=$${run#*-}";; *) args="+test=$$run";; esac; \
	  case $$run in random-4) period=14.2;; *) period=$(TB_PERIOD_NS);; esac; \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) $$args +period_ns=$$period > $(TB_BUILD)/runs/$$run.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  verdict=$$(grep -a "^BENCH " $(TB_BUILD)/runs/$$run.log | tail -1); \
	  grep -a "^FIGURE\|^ERROR" $(TB_BUILD)/runs/$$run.log | head -5; \
	  printf "%-12s %-12s exit %s %6.2f s\n" $$run "$$verdict" $$code $$(awk "BEGIN { print $$end - $$start }"); \
	  if [ "$$verdict" != "BENCH PASS" ] || [ $$code -ne 0 ] || grep -aq "^BENCH FAIL" $(TB_BUILD)/runs/$$run.log; then status=1; fi; \
	done; \
	printf "all runs %6.2f s\n" $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	exit $$status

# failing cases of the bench at 10.0 ns, where 40 ns is four core periods: the model's window of the push after a core
# reset as release 1.4 opened it, and a frame start on the earliest capture of that push instead of the edge before,
# each in a patched copy of the sources; then a ring clock of exactly 40 ns, which meets the core in one phase. Each
# run must end BENCH FAIL with the error that names its cause
BENCH_CASES_DIR ?= build/bench_cases
BENCH_CASES := window_release_1_4 bound_late
bench-cases: $(TB_BINARY)
	@rm -rf $(BENCH_CASES_DIR) && mkdir -p $(BENCH_CASES_DIR)
	@for case in $(BENCH_CASES); do \
	  dir=$(BENCH_CASES_DIR)/$$case; mkdir -p $$dir; cp -r rtl model tb $$dir/ && \
	  patch -s -d $$dir -p1 < tests/cases/bench_$$case.patch && \
	  $(MAKE) --no-print-directory -C $$dir -f $(CURDIR)/tools/sim.mk tb-build TB_BUILD=build TB_THREADS=$(TB_THREADS) || exit 1; \
	  $$dir/build/verilator/kidwelly_sde_tb +test=handshake +period_ns=10.0 > $$dir/handshake.log 2>&1; \
	  grep -a -m1 "^ERROR" $$dir/handshake.log; \
	  if [ "$$(grep -a "^BENCH " $$dir/handshake.log | tail -1)" = "BENCH FAIL" ] && grep -aq "^ERROR handshake.*expected 30" $$dir/handshake.log; \
	  then echo "bench case $$case: fails, expected"; else echo "bench case $$case: did not fail"; exit 1; fi; \
	done
	@$(TB_BINARY) +test=resets +period_ns=10.0 +ring_period_ns=40.0 > $(BENCH_CASES_DIR)/one_phase.log 2>&1; \
	  grep -a "^ERROR\|^ring period" $(BENCH_CASES_DIR)/one_phase.log | head -2; \
	  if [ "$$(grep -a "^BENCH " $(BENCH_CASES_DIR)/one_phase.log | tail -1)" = "BENCH FAIL" ] && \
	    grep -aq "test intent not met: ring edges in every quarter" $(BENCH_CASES_DIR)/one_phase.log; \
	  then echo "bench case one_phase: fails, expected"; else echo "bench case one_phase: did not fail"; exit 1; fi

$(TB_BUILD)/poppy/rtl.f: rtl/files.f
	mkdir -p $(TB_BUILD)/poppy
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= "-v $(CELL_MODELS)/primitives.v" \
	  "-v $(CELL_MODELS)/sky130_fd_sc_hd.v" "-v $(SRAM_MODEL)" > $@
	cat rtl/files.f >> $@

$(TB_BUILD)/poppy/bench.f: $(TB_BUILD)/poppy/rtl.f
	cp $< $@
	printf '%s\n' $(TB_FILES) >> $@

# the same runs in four states; the simulator exits 1 on $$error or a failed assertion
tb-poppy: $(TB_BUILD)/poppy/bench.f
	@status=0; \
	for run in $(TB_RUNS); do \
	  case $$run in *-*) test=$${run%%-*}; seed=$${run#*-};; *) test=$$run; seed=1;; esac; \
	  poppy sim -f $(TB_BUILD)/poppy/bench.f $(TB_DEFINE_FLAGS) --top kidwelly_sde_tb --seed $$seed \
	    +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/poppy/$$run.log 2>&1; \
	  code=$$?; verdict=$$(grep -a "^BENCH " $(TB_BUILD)/poppy/$$run.log | tail -1); \
	  printf "%-12s %-12s exit %s\n" $$run "$$verdict" $$code; \
	  if [ "$$verdict" != "BENCH PASS" ] || [ $$code -ne 0 ]; then status=1; fi; \
	done; exit $$status

# no control output unknown after reset, in four states
four-state: $(TB_BUILD)/poppy/rtl.f
	poppy sim -f $(TB_BUILD)/poppy/rtl.f $(TB_DEFINE_FLAGS) tb/four_state_tb.sv --top four_state_tb --seed 1 \
	  +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/poppy/four_state.log 2>&1; \
	  code=$$?; grep -a "FOUR STATE\|ERROR\|Error" $(TB_BUILD)/poppy/four_state.log | head -20; \
	  grep -aq "^FOUR STATE PASS" $(TB_BUILD)/poppy/four_state.log && [ $$code -eq 0 ]

# the four-state check must fail on a copy whose ring_out_valid is never driven
four-state-selftest: $(TB_BUILD)/poppy/rtl.f
	rm -rf $(TB_BUILD)/poppy/undriven && mkdir -p $(TB_BUILD)/poppy/undriven/rtl
	cp rtl/*.sv $(TB_BUILD)/poppy/undriven/rtl/
	sed -i 's/^\(\s*\)\.ring_out_valid(ring_out_valid)/\1.ring_out_valid()/' $(TB_BUILD)/poppy/undriven/rtl/kidwelly_sde.sv
	! cmp -s rtl/kidwelly_sde.sv $(TB_BUILD)/poppy/undriven/rtl/kidwelly_sde.sv
	sed 's|^rtl/|$(TB_BUILD)/poppy/undriven/rtl/|' $(TB_BUILD)/poppy/rtl.f > $(TB_BUILD)/poppy/undriven/rtl.f
	poppy sim -f $(TB_BUILD)/poppy/undriven/rtl.f $(TB_DEFINE_FLAGS) tb/four_state_tb.sv --top four_state_tb --seed 1 \
	  +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/poppy/undriven/four_state.log 2>&1; \
	  code=$$?; grep -a "FOUR STATE" $(TB_BUILD)/poppy/undriven/four_state.log; \
	  grep -aq "^FOUR STATE FAIL" $(TB_BUILD)/poppy/undriven/four_state.log && [ $$code -ne 0 ]

# the four-state check on a final netlist (FOUR_STATE_NETLIST) with the kit's cell models, in a folder of its own
FOUR_STATE_NETLIST ?=
FOUR_STATE_DIR ?= $(TB_BUILD)/poppy/netlist
four-state-netlist:
	@test -f "$(FOUR_STATE_NETLIST)" || { echo "FOUR_STATE_NETLIST must name a netlist: '$(FOUR_STATE_NETLIST)'"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= "-v $(CELL_MODELS)/primitives.v" "-v $(CELL_MODELS)/sky130_fd_sc_hd.v" \
	  "-v $(SRAM_MODEL)" $(FOUR_STATE_NETLIST) > $(FOUR_STATE_DIR)/netlist.f
	poppy sim -f $(FOUR_STATE_DIR)/netlist.f $(TB_DEFINE_FLAGS) tb/four_state_tb.sv --top four_state_tb --seed 1 \
	  +period_ns=$(TB_PERIOD_NS) > $(FOUR_STATE_DIR)/four_state.log 2>&1; \
	  code=$$?; grep -a "FOUR STATE\|ERROR\|Error" $(FOUR_STATE_DIR)/four_state.log | head -20; \
	  grep -aq "^FOUR STATE PASS" $(FOUR_STATE_DIR)/four_state.log && [ $$code -eq 0 ]

# the four-state check on a copy of that netlist whose ring_out_valid driver is cut: the check must fail on it
four-state-netlist-cut:
	@test -f "$(FOUR_STATE_NETLIST)" || { echo "FOUR_STATE_NETLIST must name a netlist: '$(FOUR_STATE_NETLIST)'"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)
	sed 's/\.\([A-Z][A-Z_0-9]*\)(ring_out_valid)/.\1()/' $(FOUR_STATE_NETLIST) > $(FOUR_STATE_DIR)/cut.v
	@cut=$$(diff $(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)/cut.v | grep -c '^>'); echo "driver pins cut: $$cut"; test $$cut -eq 1
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= "-v $(CELL_MODELS)/primitives.v" "-v $(CELL_MODELS)/sky130_fd_sc_hd.v" \
	  "-v $(SRAM_MODEL)" $(FOUR_STATE_DIR)/cut.v > $(FOUR_STATE_DIR)/netlist.f
	poppy sim -f $(FOUR_STATE_DIR)/netlist.f $(TB_DEFINE_FLAGS) tb/four_state_tb.sv --top four_state_tb --seed 1 \
	  +period_ns=$(TB_PERIOD_NS) > $(FOUR_STATE_DIR)/four_state.log 2>&1; \
	  code=$$?; grep -a "FOUR STATE" $(FOUR_STATE_DIR)/four_state.log; \
	  grep -aq "^FOUR STATE FAIL" $(FOUR_STATE_DIR)/four_state.log && [ $$code -ne 0 ]
