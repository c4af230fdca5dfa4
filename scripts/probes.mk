# Probe build of the top bench

PROBE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROBE_DIR   = $(PROBE_ROOT)/build/probes
PROBE_JOBS ?= 2
PROBE_RUNS ?= workload shift collide under lead multibeam offsets stream queue ahb resets errors
PROBE_FILES := $(shell python3 -c 'import json; d = json.load(open("$(PROBE_ROOT)/designs/biya_adsb.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
PROBE_SOURCES = $(addprefix $(PROBE_ROOT)/,$(PROBE_FILES))
PROBE_MODELS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(wildcard $(PROBE_ROOT)/tb/cells/*.v)

.PHONY: probe-bench probe-scenes probe-bench-bad probe-bench-run-bad probe-shift-fill

# Build the bench with RTL_PROBES on a file list: name, files
# The build reaches inside the design, which sign-off's own builds of the
# bench can't, so it is made here with the same Verilator options.
define probe_build
	@test -n "$(strip $(PROBE_FILES))" || { echo "Probe bench: FAIL, no files in designs/biya_adsb.json"; exit 1; }
	mkdir -p $(PROBE_DIR)/$(1)
	cd $(PROBE_ROOT) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DRTL_PROBES \
		--Mdir $(PROBE_DIR)/$(1)/obj --cc --main --exe --prefix Vbench --top-module biya_adsb_tb -o bench \
		--x-initial unique --x-assign unique --output-groups 8 --output-split-cfuncs 1000 -Itb -Irtl \
		$(PROBE_MODELS) $(2) > $(PROBE_DIR)/$(1)/build.log 2>&1 || \
		{ tail -n 20 $(PROBE_DIR)/$(1)/build.log; echo "Probe bench: FAIL, build"; exit 1; }
	$(MAKE) -s -C $(PROBE_DIR)/$(1)/obj -f Vbench.mk -j $(PROBE_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
		>> $(PROBE_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(PROBE_DIR)/$(1)/build.log; echo "Probe bench: FAIL, build"; exit 1; }
endef

# Run a build's runs, each judged by its last BENCH line: name, runs
# A run may carry one plusarg after a colon (lead:bad_bank_digit).
define probe_runs
	cd $(PROBE_ROOT) && status=0; for entry in $(2); do \
		run=$${entry%%:*}; extra=$$(test "$$entry" = "$$run" || echo "+$${entry#*:}"); \
		log=$(PROBE_DIR)/$(1)/$$run.log; \
		$(PROBE_DIR)/$(1)/obj/bench +verilator+seed+1 +test=$$run $$extra +period_ns=8.695 > $$log 2>&1; \
		verdict=$$(grep "^BENCH" $$log | tail -n 1); \
		echo "Probe bench: run $$run$${extra:+ $$extra}: $$(grep -h "checks passed" $$log) $$verdict"; \
		grep -m 3 "^ERROR\|%Error" $$log; \
		test "$$verdict" = "BENCH PASS" && ! grep -q "^ERROR\|%Error" $$log || status=1; \
	done; \
	grep -h "time base preset" $(PROBE_DIR)/$(1)/*.log; \
	if test $$status -eq 0; then echo "Probe bench: PASS, runs $(strip $(2))"; \
	else echo "Probe bench: FAIL"; exit 1; fi
endef

$(PROBE_DIR)/rtl/obj/bench: $(PROBE_SOURCES) $(PROBE_MODELS)
	$(call probe_build,rtl,$(PROBE_FILES))

probe-bench: $(PROBE_DIR)/rtl/obj/bench
	$(call probe_runs,rtl,$(PROBE_RUNS))

# Run resets with each split capture scene alone, so that a hang left by one
# scene can't stop the next before it reaches its edge
PROBE_SCENES ?= split_main_reset_in_wait split_ahb_reset_leaving_respond split_ahb_reset_at_capture split_main_release

probe-scenes: $(PROBE_DIR)/rtl/obj/bench
	cd $(PROBE_ROOT) && status=0; for scene in $(PROBE_SCENES); do \
		log=$(PROBE_DIR)/rtl/resets_$$scene.log; \
		$(PROBE_DIR)/rtl/obj/bench +verilator+seed+1 +test=resets +scene=$$scene +period_ns=8.695 > $$log 2>&1; \
		verdict=$$(grep "^BENCH" $$log | tail -n 1); \
		echo "Probe bench: run resets, scene $$scene: $$(grep -h "checks passed" $$log) $$verdict"; \
		grep -m 5 "^ERROR\|%Error" $$log; \
		test "$$verdict" = "BENCH PASS" && ! grep -q "^ERROR\|%Error" $$log || status=1; \
	done; \
	if test $$status -eq 0; then echo "Probe bench: PASS, scenes $(strip $(PROBE_SCENES))"; \
	else echo "Probe bench: FAIL"; exit 1; fi

# The bad cases, each switched on by a plusarg in its own run: the pass
# engine's bank digit of time bits 23:22 read wrongly, which the time base
# preset reaches in run lead (sign-off's surviving mutant at
# pass_sequencer.v:101), a merge that holds back every second word of a
# packet, which the load-wait probe reports in run workload, and stand-in
# chains of 950 flops at scan_out, which run shift must measure as longer than
# its fill
PROBE_BAD = $(PROBE_DIR)/bad/pass_sequencer.v $(PROBE_DIR)/bad/event_merge.v $(PROBE_DIR)/bad/biya_adsb.v

$(PROBE_DIR)/bad/pass_sequencer.v: $(PROBE_ROOT)/rtl/pass_sequencer.v $(PROBE_ROOT)/tests/cases/probe_bank_digit.sed
	mkdir -p $(dir $@)
	sed -f $(PROBE_ROOT)/tests/cases/probe_bank_digit.sed $< > $@
	! cmp -s $< $@

$(PROBE_DIR)/bad/event_merge.v: $(PROBE_ROOT)/rtl/event_merge.v $(PROBE_ROOT)/tests/cases/probe_load_wait.sed
	mkdir -p $(dir $@)
	sed -f $(PROBE_ROOT)/tests/cases/probe_load_wait.sed $< > $@
	! cmp -s $< $@

$(PROBE_DIR)/bad/biya_adsb.v: $(PROBE_ROOT)/rtl/biya_adsb.v $(PROBE_ROOT)/tests/cases/probe_long_chain.sed
	mkdir -p $(dir $@)
	sed -f $(PROBE_ROOT)/tests/cases/probe_long_chain.sed $< > $@
	! cmp -s $< $@

$(PROBE_DIR)/bad/obj/bench: $(PROBE_SOURCES) $(PROBE_MODELS) $(PROBE_BAD)
	$(call probe_build,bad,$(filter-out %/pass_sequencer.v %/event_merge.v %/biya_adsb.v,$(PROBE_SOURCES)) $(PROBE_BAD))

probe-bench-bad: $(PROBE_DIR)/bad/obj/bench
	! $(MAKE) -f $(PROBE_ROOT)/scripts/probes.mk --no-print-directory probe-bench-run-bad
	grep -q "^ERROR.*lead: " $(PROBE_DIR)/bad/lead.log
	grep -q "^ERROR.*waits for an event word" $(PROBE_DIR)/bad/workload.log
	$(MAKE) -f $(PROBE_ROOT)/scripts/probes.mk --no-print-directory probe-shift-fill
	@echo "Probe bench: the bad cases fail as they must"

# Run shift on stand-in chains of 900 flops, which its fill covers, and of 950
probe-shift-fill: $(PROBE_DIR)/bad/obj/bench
	cd $(PROBE_ROOT) && for length in 900 950; do \
		$(PROBE_DIR)/bad/obj/bench +verilator+seed+1 +test=shift +stand_in_chain=$$length +period_ns=8.695 \
			> $(PROBE_DIR)/bad/shift_$$length.log 2>&1; \
		echo "Probe bench: run shift on chains of $$length flops: $$(grep -h "^FIGURE shift_chain_cycles" $(PROBE_DIR)/bad/shift_$$length.log) $$(grep "^BENCH" $(PROBE_DIR)/bad/shift_$$length.log | tail -n 1)"; \
		grep -m 3 "^ERROR" $(PROBE_DIR)/bad/shift_$$length.log; \
	done; true
	grep -q "^FIGURE shift_chain_cycles 900" $(PROBE_DIR)/bad/shift_900.log
	test "$$(grep "^BENCH" $(PROBE_DIR)/bad/shift_900.log | tail -n 1)" = "BENCH PASS"
	grep -q "^ERROR.*chain 0 needs 950 shift cycles, more than the fill of 900" $(PROBE_DIR)/bad/shift_950.log
	grep -q "^BENCH FAIL" $(PROBE_DIR)/bad/shift_950.log

probe-bench-run-bad:
	$(call probe_runs,bad,lead:bad_bank_digit workload:bad_load_wait)
