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

# Clock insertion delay and skew of one level at its slow corner
# The specification gives no limit for either, so the limits are set here: the
# skew at 5% and the insertion delay at a quarter of the main clock's period.
# CLOCK_STAGE is 6_final or 4_cts, by default the later one that exists. A
# routed level is read with the SPEF that its finish stage writes.
CHECK_FLOW_DIR ?= $(CHECK_ROOT)/build/flow
CLOCK_MODE ?= func
CLOCK_SKEW_MAX_NS ?= 0.435
CLOCK_LATENCY_MAX_NS ?= 2.17
check_results = $(CHECK_FLOW_DIR)/$(1)/results/ihp-sg13g2/$(1)/base
clock_stage = $(or $(CLOCK_STAGE),$(basename $(notdir $(firstword $(wildcard $(call check_results,$(1))/6_final.odb $(call check_results,$(1))/4_cts.odb)))),4_cts)
clock_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECK_FLOW_DIR)/sram_views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(CHECK_FLOW_DIR)/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(if $(filter biya_adsb,$(1)),$(CHECK_FLOW_DIR)/biya_adsb/views/beam_quad_slow.lib)
clock_spef = $(if $(filter 6_final,$(call clock_stage,$(1))),$(call check_results,$(1))/6_final.spef)

# Run the clock tree script on a level: level, log name, edit script
define clock_tree
	mkdir -p $(CHECK_DIR)/clock_tree; \
	CLOCK_DB=$(call check_results,$(1))/$(call clock_stage,$(1)).odb CLOCK_LIBS="$(call clock_libs,$(1))" \
		CLOCK_SDC=$(CHECK_ROOT)/constraints/$(1)_$(CLOCK_MODE).sdc CLOCK_SPEF="$(call clock_spef,$(1))" \
		CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) CLOCK_LATENCY_MAX_NS=$(CLOCK_LATENCY_MAX_NS) CLOCK_EDIT="$(3)" \
		openroad -exit -no_splash -no_init -threads 4 $(CHECK_ROOT)/scripts/clock_tree.tcl \
		> $(CHECK_DIR)/clock_tree/$(2).log 2>&1; \
		status=$$?; grep "^Clock tree:\|^Error" $(CHECK_DIR)/clock_tree/$(2).log; exit $$status
endef

.PHONY: clock-tree-beam_quad clock-tree-biya_adsb clock-tree-beam_quad-bad clock-tree-biya_adsb-bad

clock-tree-beam_quad clock-tree-biya_adsb: clock-tree-%:
	$(call clock_tree,$*,$*_$(CLOCK_MODE))

# The bad case delays one flop's clock by four delay cells
clock-tree-beam_quad-bad clock-tree-biya_adsb-bad: clock-tree-%-bad:
	! ( $(call clock_tree,$*,$*_bad,$(CHECK_ROOT)/tests/cases/clock_tree_late_sink.tcl) )
	grep -q "^Clock tree: FAIL, .*skew [0-9.]* ns over" $(CHECK_DIR)/clock_tree/$*_bad.log

.PHONY: keepout keepout-bad

# Keep-out of the top's final GDS
# The box is the keep-out obstruction of the final database, and the
# specification's side of 1,032.96 um (a twelfth of the die) is its smallest
# accepted size.
KEEPOUT_RESULTS = $(call check_results,biya_adsb)
KEEPOUT_LAYERS  = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
KEEPOUT_SIDE_UM = 1032.96
keepout:
	@for file in $(KEEPOUT_RESULTS)/6_final.gds $(KEEPOUT_RESULTS)/6_final.odb; do \
		test -f $$file || { echo "Keep-out: FAIL, no $$file"; exit 1; }; \
	done
	mkdir -p $(CHECK_DIR)/keepout
	KEEPOUT_DB=$(KEEPOUT_RESULTS)/6_final.odb openroad -exit -no_splash -no_init $(CHECK_ROOT)/scripts/keepout_box.tcl \
		> $(CHECK_DIR)/keepout/box.log 2>&1 || { tail -n 5 $(CHECK_DIR)/keepout/box.log; echo "Keep-out: FAIL, no box"; exit 1; }
	grep "^Keep-out box:" $(CHECK_DIR)/keepout/box.log
	klayout -b -r $(CHECK_ROOT)/scripts/check_keepout.py -rd gds=$(KEEPOUT_RESULTS)/6_final.gds -rd layers=$(KEEPOUT_LAYERS) \
		-rd box="$$(sed -n 's/^Keep-out box: //p' $(CHECK_DIR)/keepout/box.log)" -rd min_side=$(KEEPOUT_SIDE_UM)

# The bad case has one Metal2 rectangle in the box that the top's floorplan
# script draws on its die (4233.6 x 3024 um)
KEEPOUT_BAD_BOX = 3200.64 0 4233.6 1032.96
keepout-bad:
	mkdir -p $(CHECK_DIR)/keepout
	$(PYTHON_EXE) $(CHECK_ROOT)/tests/cases/make_keepout_bad.py $(CHECK_DIR)/keepout/keepout_bad.gds $(KEEPOUT_BAD_BOX)
	klayout -b -r $(CHECK_ROOT)/scripts/check_keepout.py -rd gds=$(CHECK_DIR)/keepout/keepout_bad.gds \
		-rd layers=$(KEEPOUT_LAYERS) -rd box="$(KEEPOUT_BAD_BOX)" -rd min_side=$(KEEPOUT_SIDE_UM) \
		> $(CHECK_DIR)/keepout/keepout_bad.log 2>&1; status=$$?; cat $(CHECK_DIR)/keepout/keepout_bad.log; test $$status -eq 1
	grep -q "^Keep-out: FAIL, 1 shapes and 0 cell instances" $(CHECK_DIR)/keepout/keepout_bad.log

.PHONY: flat-timing flat-timing-beam_quad flat-timing-bad

# Flat timing of the top with every partition instance linked from its netlist
# Each mode and corner runs in a session of its own. The netlists and SPEF
# files are the ones that the finish stage writes from each level's 6_final.odb.
FLAT_MODES ?= func capture shift
FLAT_CORNERS ?= slow fast
FLAT_DIR = $(CHECK_DIR)/flat
FLAT_PARTITIONS = u_quad0 u_quad1 u_quad2 u_quad3
flat_std_slow = sg13g2_stdcell_slow_1p08V_125C
flat_std_fast = sg13g2_stdcell_fast_1p32V_m40C
flat_sram_slow = slow_1p08V_125C
flat_sram_fast = fast_1p32V_m55C
flat_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(flat_std_$(1)).lib \
	$(foreach size,512x64 256x64,$(CHECK_FLOW_DIR)/sram_views/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(flat_sram_$(1)).lib)

# Time one mode at one corner: top, netlists, SDC, corner, log name, other settings
flat_run = FLAT_NAME="$(notdir $(basename $(3))) $(4)" FLAT_TOP=$(1) FLAT_NETLISTS="$(2)" FLAT_SDC=$(3) \
	FLAT_LIBS="$(call flat_libs,$(4))" $(6) sta -no_splash -exit $(CHECK_ROOT)/scripts/flat_timing.tcl \
	> $(FLAT_DIR)/$(5).log 2>&1 || status=1; \
	grep "^Flat timing: .*\(WNS\|PASS\|FAIL\|unconstrained\)\|^Error" $(FLAT_DIR)/$(5).log;

# Time every mode at every corner and judge them together: top, netlists, SDC prefix, other settings
define flat_all
	mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		$(call flat_run,$(1),$(2),$(3)_$(mode).sdc,$(corner),$(1)_$(mode)_$(corner),$(4)))) \
	if test $$status -eq 0; then echo "Flat timing: PASS, $(1) in $(FLAT_MODES) at $(FLAT_CORNERS)"; \
	else echo "Flat timing: FAIL, $(1)"; exit 1; fi
endef

TOP_FINAL  = $(call check_results,biya_adsb)
QUAD_FINAL = $(call check_results,beam_quad)
flat-timing:
	@for file in $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(QUAD_FINAL)/6_final.v $(QUAD_FINAL)/6_final.spef; do \
		test -f $$file || { echo "Flat timing: FAIL, no $$file"; exit 1; }; \
	done
	$(call flat_all,biya_adsb,$(TOP_FINAL)/6_final.v $(QUAD_FINAL)/6_final.v,$(CHECK_ROOT)/constraints/biya_adsb,\
		FLAT_SPEF=$(TOP_FINAL)/6_final.spef FLAT_PARTITION_SPEF=$(QUAD_FINAL)/6_final.spef FLAT_PARTITIONS="$(FLAT_PARTITIONS)")

# The partition alone, from its final netlist and SPEF once routed, and before
# that from a netlist of its 4_cts.odb without parasitics, which only tests the
# script, because sta can't estimate them
QUAD_ROUTED   = $(wildcard $(QUAD_FINAL)/6_final.v)
QUAD_NETLIST  = $(if $(QUAD_ROUTED),$(QUAD_FINAL)/6_final.v,$(FLAT_DIR)/beam_quad_4_cts.v)
QUAD_SETTINGS = $(if $(QUAD_ROUTED),FLAT_SPEF=$(QUAD_FINAL)/6_final.spef,FLAT_PARASITICS=none)

$(FLAT_DIR)/beam_quad_4_cts.v: $(QUAD_FINAL)/4_cts.odb
	mkdir -p $(FLAT_DIR)
	echo 'read_db $<; write_verilog $@' > $(FLAT_DIR)/write_netlist.tcl
	openroad -exit -no_splash -no_init $(FLAT_DIR)/write_netlist.tcl > $(FLAT_DIR)/write_netlist.log 2>&1

flat-timing-beam_quad: $(QUAD_NETLIST)
	$(call flat_all,beam_quad,$(QUAD_NETLIST),$(CHECK_ROOT)/constraints/beam_quad,$(QUAD_SETTINGS))

# The bad case gives the partition's main clock a period of 1 ns, which must
# fail on setup
flat-timing-bad: $(QUAD_NETLIST)
	mkdir -p $(FLAT_DIR)
	sed -f $(CHECK_ROOT)/tests/cases/flat_timing_fast_clock.sed $(CHECK_ROOT)/constraints/beam_quad_func.sdc \
		> $(FLAT_DIR)/beam_quad_fast_clock.sdc
	! cmp -s $(CHECK_ROOT)/constraints/beam_quad_func.sdc $(FLAT_DIR)/beam_quad_fast_clock.sdc
	status=0; $(call flat_run,beam_quad,$(QUAD_NETLIST),$(FLAT_DIR)/beam_quad_fast_clock.sdc,slow,beam_quad_bad,$(QUAD_SETTINGS)) \
		test $$status -eq 1
	grep -q "^Flat timing: beam_quad_fast_clock slow FAIL, setup WNS -" $(FLAT_DIR)/beam_quad_bad.log

# Partition functional inputs into scan flops, on which the top's shift
# constraints rest, and once with test_mode among them, which must fail
QUAD_FUNCTIONAL_INPUTS = smp_valid smp_data win_rd_req win_rd_bank win_rd_row win_wr_req win_wr_bank \
	win_wr_row win_wr_data evt_ready cfg_req cfg_we cfg_addr cfg_wdata
QUAD_FINAL_DB = $(CHECK_ROOT)/build/flow/beam_quad/results/ihp-sg13g2/beam_quad/base/6_final.odb
.PHONY: check-quad-inputs check-quad-inputs-bad
check-quad-inputs:
	@test -f $(QUAD_FINAL_DB) || { echo "Quad inputs: FAIL, no $(QUAD_FINAL_DB)"; exit 1; }
	QUAD_DB=$(QUAD_FINAL_DB) QUAD_INPUTS="$(QUAD_FUNCTIONAL_INPUTS)" \
		openroad -exit -no_splash -no_init -threads 1 $(CHECK_ROOT)/scripts/check_quad_inputs.tcl

check-quad-inputs-bad:
	! $(MAKE) --no-print-directory check-quad-inputs QUAD_FUNCTIONAL_INPUTS="smp_valid test_mode"
