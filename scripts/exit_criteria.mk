# Exit criteria and drop maps

EXIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EXIT_DIR   = $(EXIT_ROOT)/build/exit
EXIT_PYTHON ?= python3

# Sign-off runs as make signoff names them
# The func variant's run times every mode, so the shift hold figures come from
# it. Each folder can be named on the command line, for example a later run
# with --only.
SIGNOFF_RUNS = $(EXIT_ROOT)/build/signoff
TIMING_beam_quad ?= $(SIGNOFF_RUNS)/beam_quad-func
TIMING_biya_adsb ?= $(SIGNOFF_RUNS)/biya_adsb-func
IR_func_beam_quad ?= $(SIGNOFF_RUNS)/beam_quad-func
IR_func_biya_adsb ?= $(SIGNOFF_RUNS)/biya_adsb-func
IR_shift_beam_quad ?= $(SIGNOFF_RUNS)/beam_quad-shift
IR_shift_biya_adsb ?= $(SIGNOFF_RUNS)/biya_adsb-shift

.PHONY: exit-criteria exit-hold exit-ir exit-scan exit-chains drop-maps-beam_quad drop-maps-biya_adsb \
	exit-bad gds-cells-bad keepout-lef-bad chain-definitions-bad shift-hold-bad ir-summary-bad scan-bits-bad drop-map-bad

# Every criterion, each run even when another fails
exit-criteria:
	@status=0; for criterion in exit-hold exit-ir exit-scan exit-chains; do \
		$(MAKE) -C $(EXIT_ROOT) --no-print-directory $$criterion || status=1; \
	done; \
	if test $$status -eq 0; then echo "Exit criteria: PASS"; else echo "Exit criteria: FAIL"; exit 1; fi

# Drop maps of one level, both rails side by side, from the sign-off IR runs
drop-maps-beam_quad drop-maps-biya_adsb: drop-maps-%:
	mkdir -p $(EXIT_DIR)/maps
	$(foreach workload,func shift,$(EXIT_PYTHON) $(EXIT_ROOT)/scripts/drop_map.py \
		--rail VDD $(IR_$(workload)_$*)/ir/VDD.voltage.csv --rail VSS $(IR_$(workload)_$*)/ir/VSS.voltage.csv \
		--out $(EXIT_DIR)/maps/$*_$(workload).png &&) true

# 1. Shift hold at the fast corner
# Flat timing's own session loads the levels, and the boundary report follows
# in it. Sign-off's figures are each endpoint's worst path.
exit-hold:
	mkdir -p $(EXIT_DIR)
	-$(MAKE) -C $(EXIT_ROOT) --no-print-directory hold-area-beam_quad > $(EXIT_DIR)/hold_area_beam_quad.log 2>&1
	-$(MAKE) -C $(EXIT_ROOT) --no-print-directory hold-area-biya_adsb > $(EXIT_DIR)/hold_area_biya_adsb.log 2>&1
	FLAT_NAME="biya_adsb_shift fast" FLAT_TOP=biya_adsb FLAT_NETLISTS="$(TOP_FINAL)/6_final.v $(QUAD_FINAL)/6_final.v" \
		FLAT_SDC=$(EXIT_ROOT)/constraints/biya_adsb_shift.sdc FLAT_LIBS="$(call flat_libs,fast)" \
		FLAT_SPEF=$(TOP_FINAL)/6_final.spef FLAT_PARTITION_SPEF=$(QUAD_FINAL)/6_final.spef \
		FLAT_PARTITIONS="$(FLAT_PARTITIONS)" sta -no_splash -exit $(EXIT_ROOT)/scripts/shift_hold_flat.tcl \
		> $(EXIT_DIR)/shift_hold_flat.log 2>&1 || true
	$(EXIT_PYTHON) $(EXIT_ROOT)/scripts/shift_hold_table.py --top-signoff $(TIMING_biya_adsb) \
		--partition-signoff $(TIMING_beam_quad) --flat $(EXIT_DIR)/shift_hold_flat.log \
		--hold-area $(EXIT_DIR)/hold_area_beam_quad.log $(EXIT_DIR)/hold_area_biya_adsb.log \
		--out $(EXIT_DIR)/shift_hold.rst

# 2. Static drop of both workloads at both levels
exit-ir: drop-maps-beam_quad drop-maps-biya_adsb
	$(EXIT_PYTHON) $(EXIT_ROOT)/scripts/ir_summary.py \
		--run beam_quad functional $(IR_func_beam_quad) --run biya_adsb functional $(IR_func_biya_adsb) \
		--run beam_quad shift $(IR_shift_beam_quad) --run biya_adsb shift $(IR_shift_biya_adsb) \
		--share beam_quad 0.5 --share biya_adsb 1.1 --out $(EXIT_DIR)/ir.rst

# 3. Shift simulation with the staggered clocks on the final netlists
exit-scan:
	mkdir -p $(EXIT_DIR)
	@status=0; for level in beam_quad biya_adsb; do \
		$(MAKE) -C $(EXIT_ROOT) --no-print-directory scan-sim-$$level > $(EXIT_DIR)/scan_sim_$$level.log 2>&1; \
		$(EXIT_PYTHON) $(EXIT_ROOT)/scripts/scan_bits.py $(EXIT_DIR)/scan_sim_$$level.log || status=1; \
	done; exit $$status

# 4. Chain rules on the final netlists
exit-chains:
	mkdir -p $(EXIT_DIR)
	@status=0; for level in beam_quad biya_adsb; do \
		$(MAKE) -C $(EXIT_ROOT) --no-print-directory check-chains-$$level > $(EXIT_DIR)/check_chains_$$level.log 2>&1 || status=1; \
		grep "^Chain check: \(mean\|PASS\|FAIL\)" $(EXIT_DIR)/check_chains_$$level.log || status=1; \
	done; exit $$status

# Bad inputs, each of which must fail
exit-bad: gds-cells-bad keepout-lef-bad chain-definitions-bad shift-hold-bad ir-summary-bad scan-bits-bad drop-map-bad

# A top whose partition is an abstract with pins and no active area
gds-cells-bad:
	mkdir -p $(EXIT_DIR)/bad
	$(EXIT_PYTHON) $(EXIT_ROOT)/tests/cases/make_gds_cells_bad.py $(EXIT_DIR)/bad/gds_cells_bad.gds
	! klayout -b -r $(EXIT_ROOT)/scripts/check_gds_cells.py -rd gds=$(EXIT_DIR)/bad/gds_cells_bad.gds \
		-rd top=biya_adsb -rd expect="$(GDS_CELLS_biya_adsb)" > $(EXIT_DIR)/bad/gds_cells_bad.log 2>&1
	cat $(EXIT_DIR)/bad/gds_cells_bad.log
	grep -q "^GDS cells: FAIL, beam_quad holds no active area" $(EXIT_DIR)/bad/gds_cells_bad.log

# A top abstract with a signal pin in the keep-out
keepout-lef-bad:
	mkdir -p $(EXIT_DIR)/bad
	! $(EXIT_PYTHON) $(EXIT_ROOT)/scripts/open_keepout_lef.py $(EXIT_ROOT)/tests/cases/keepout_lef_bad.lef \
		--box 3200.64 0 4233.6 1032.96 --out $(EXIT_DIR)/bad/keepout_bad.lef > $(EXIT_DIR)/bad/keepout_lef_bad.log
	cat $(EXIT_DIR)/bad/keepout_lef_bad.log
	grep -q "^Keep-out LEF: FAIL, pins in the keep-out: msg_valid" $(EXIT_DIR)/bad/keepout_lef_bad.log

# A chain file with a broken chain and a chain whose cells disagree with its length
chain-definitions-bad:
	mkdir -p $(EXIT_DIR)/bad
	! $(EXIT_PYTHON) $(EXIT_ROOT)/scripts/chain_definitions.py $(EXIT_ROOT)/tests/cases/chain_definitions_bad.txt \
		--out $(EXIT_DIR)/bad/chains_bad.txt > $(EXIT_DIR)/bad/chain_definitions_bad.log
	cat $(EXIT_DIR)/bad/chain_definitions_bad.log
	grep -q "^Chain definitions: FAIL, 2 of 3 chains" $(EXIT_DIR)/bad/chain_definitions_bad.log

# A flat report with a hold miss of 0.12 ns from partition 1 to the top
shift-hold-bad:
	mkdir -p $(EXIT_DIR)/bad
	echo "Hold buffers: 1225 cells, 20003.8 um2 of 450595.4 um2 cell area (4.44%, limit 10%)" \
		> $(EXIT_DIR)/bad/hold_area_beam_quad.log
	echo "Hold buffers: 2774 cells, 45245.7 um2 of 1317312.5 um2 cell area (3.43%, limit 10%)" \
		> $(EXIT_DIR)/bad/hold_area_biya_adsb.log
	! $(EXIT_PYTHON) $(EXIT_ROOT)/scripts/shift_hold_table.py --top-signoff $(TIMING_biya_adsb) \
		--partition-signoff $(TIMING_beam_quad) --flat $(EXIT_ROOT)/tests/cases/shift_hold_flat_bad.txt \
		--hold-area $(EXIT_DIR)/bad/hold_area_beam_quad.log $(EXIT_DIR)/bad/hold_area_biya_adsb.log \
		--out $(EXIT_DIR)/bad/shift_hold_bad.rst > $(EXIT_DIR)/bad/shift_hold_bad.log
	cat $(EXIT_DIR)/bad/shift_hold_bad.log
	grep -q "^Shift hold: FAIL, .*partition 1 to the top -0.120 ns (flat)" $(EXIT_DIR)/bad/shift_hold_bad.log

# A top drop of 1.8% a rail, over its share and over the limit once added and scaled
# The ground rail's report gives a supply of 0 V, as the solver writes it.
ir-summary-bad:
	mkdir -p $(EXIT_DIR)/bad/ir_bad/ir
	sed 's/RAIL/VDD/' $(EXIT_ROOT)/tests/cases/ir_bad.txt > $(EXIT_DIR)/bad/ir_bad/ir/VDD.log
	sed -e 's/RAIL/VSS/' -e 's/^Supply voltage.*/Supply voltage   : 0.00e+00 V/' $(EXIT_ROOT)/tests/cases/ir_bad.txt \
		> $(EXIT_DIR)/bad/ir_bad/ir/VSS.log
	! $(EXIT_PYTHON) $(EXIT_ROOT)/scripts/ir_summary.py \
		--run beam_quad functional $(IR_func_beam_quad) --run biya_adsb functional $(EXIT_DIR)/bad/ir_bad \
		--share beam_quad 0.5 --share biya_adsb 1.1 --out $(EXIT_DIR)/bad/ir_bad.rst > $(EXIT_DIR)/bad/ir_summary_bad.log
	cat $(EXIT_DIR)/bad/ir_summary_bad.log
	grep -q "^IR summary: FAIL, 4 misses" $(EXIT_DIR)/bad/ir_summary_bad.log

# A simulation log that lost one chain's line
scan-bits-bad:
	mkdir -p $(EXIT_DIR)/bad
	! $(EXIT_PYTHON) $(EXIT_ROOT)/scripts/scan_bits.py $(EXIT_ROOT)/tests/cases/scan_sim_bad.txt \
		> $(EXIT_DIR)/bad/scan_bits_bad.log
	cat $(EXIT_DIR)/bad/scan_bits_bad.log
	grep -q "^Scan bits: FAIL, 7 chain lines for 8 chains" $(EXIT_DIR)/bad/scan_bits_bad.log

# A voltage file with a row cut short
drop-map-bad:
	mkdir -p $(EXIT_DIR)/bad
	! $(EXIT_PYTHON) $(EXIT_ROOT)/scripts/drop_map.py --rail VDD $(EXIT_ROOT)/tests/cases/drop_map_bad.csv \
		--out $(EXIT_DIR)/bad/drop_map_bad.png > $(EXIT_DIR)/bad/drop_map_bad.log
	cat $(EXIT_DIR)/bad/drop_map_bad.log
	grep -q "^Drop map: FAIL, .*drop_map_bad.csv:4 unread" $(EXIT_DIR)/bad/drop_map_bad.log
