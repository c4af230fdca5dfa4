# Reset, clock tree, keep-out and flat timing checks

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_DIR   = $(CHECK_ROOT)/build/checks
CHECK_PYTHON ?= python3

.PHONY: reset-sim reset-sim-bad

# Four-state reset simulation of the top's RTL
# The kit's SRAM models are read in their functional form, and the two cells
# that the RTL instantiates come from tb/cells, because Icarus can't read the
# kit's cell models.
RESET_SEEDS ?= 1 2 3 4
RESET_DIR    = $(CHECK_DIR)/reset_x
RESET_RTL   := $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_ROOT)/designs/biya_adsb.json"))["files"]))')
RESET_SRAM   = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# Build the bench on a file list and run every seed: name, RTL files
define reset_sim
	@test -n "$(strip $(2))" || { echo "Reset simulation: FAIL, no RTL files in designs/biya_adsb.json"; exit 1; }
	mkdir -p $(RESET_DIR)
	iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $(RESET_DIR)/$(1).vvp $(CHECK_ROOT)/tb/reset_x/reset_x_tb.v \
		$(2) $(RESET_SRAM) $(wildcard $(CHECK_ROOT)/tb/cells/*.v) > $(RESET_DIR)/$(1)_build.log 2>&1 || \
		{ cat $(RESET_DIR)/$(1)_build.log; echo "Reset simulation: FAIL, build"; exit 1; }
	status=0; for seed in $(RESET_SEEDS); do \
		vvp -n $(RESET_DIR)/$(1).vvp +seed=$$seed > $(RESET_DIR)/$(1)_$$seed.log 2>&1; \
		grep "^Reset simulation: .* is " $(RESET_DIR)/$(1)_$$seed.log | head -n 4; \
		grep "^Reset simulation: \(seed\|both\|PASS\|FAIL\)" $(RESET_DIR)/$(1)_$$seed.log; \
		grep -q "^Reset simulation: PASS" $(RESET_DIR)/$(1)_$$seed.log || status=1; \
	done; \
	if test $$status -eq 0; then echo "Reset simulation: PASS, seeds $(RESET_SEEDS)"; \
	else echo "Reset simulation: FAIL"; exit 1; fi
endef

reset-sim:
	$(call reset_sim,rtl,$(addprefix $(CHECK_ROOT)/,$(RESET_RTL)))

# The bad case takes the word count of the message queue out of reset
reset-sim-bad:
	mkdir -p $(RESET_DIR)/bad
	sed -f $(CHECK_ROOT)/tests/cases/reset_x_bad.sed $(CHECK_ROOT)/rtl/message_queue.v > $(RESET_DIR)/bad/message_queue.v
	! cmp -s $(CHECK_ROOT)/rtl/message_queue.v $(RESET_DIR)/bad/message_queue.v
	! $(MAKE) -f $(CHECK_ROOT)/scripts/checks.mk --no-print-directory reset-sim-run-bad RESET_SEEDS=1
	grep -q "^Reset simulation: FAIL, [1-9][0-9]* of [0-9]* samples" $(RESET_DIR)/bad_1.log

.PHONY: reset-sim-run-bad
reset-sim-run-bad:
	$(call reset_sim,bad,$(addprefix $(CHECK_ROOT)/,$(filter-out rtl/message_queue.v,$(RESET_RTL))) $(RESET_DIR)/bad/message_queue.v)
