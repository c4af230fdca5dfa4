# Biya-ADSB build

SHELL  := /bin/bash
PYTHON ?= python3
LEVELS := beam_quad biya_adsb

.PHONY: restore-dates all cases expected model copy-trials pair-trials quiet-bound quiet-bound-bad bench bench-% ci-bench ci-bench-% early-% ci signoff signoff-% own-checks mtbf clean

all: bench

include flow/flow.mk
include flow/biya_adsb/flow.mk
include scripts/scan.mk
include scripts/checks.mk
include scripts/probes.mk
include scripts/equiv.mk

# Date sources that a surviving build already used back, before make runs a stage
restore-dates:
	scripts/restore_dates.sh

# Test cases and the reference model
cases:
	$(PYTHON) model/make_cases.py

expected:
	$(PYTHON) model/write_expected.py

model:
	$(PYTHON) model/check_cases.py

# Copy decision trials on the model, then with the former rule of bits 55 and 56 alone
copy-trials:
	$(PYTHON) analysis/copy_trials/copy_trials.py
	$(PYTHON) analysis/copy_trials/copy_trials.py --former

# Two collisions that end 1 us apart with A1's lobe on partition 1, 128 scenes on the model
pair-trials:
	$(PYTHON) analysis/pair_trials/pair_trials.py --seeds 128

# Case quiet_edges on the model with one quiet tap's test changed at its bound, which must change
# the messages for each chip; the bad run plays case empty_chips, which no such change reaches
quiet-bound:
	$(PYTHON) analysis/quiet_bound/quiet_bound.py

quiet-bound-bad:
	! $(PYTHON) analysis/quiet_bound/quiet_bound.py --case empty_chips

# Testbench on the RTL, through the sign-off command
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

# Constraints and taps before routing
early-beam_quad: place-beam_quad
	signoff run signoff/beam_quad.toml --early build/flow/beam_quad/results/ihp-sg13g2/beam_quad/base/3_place.odb \
		--out build/signoff/beam_quad.early

# The top synthesizes against copies of the partition's views
early-biya_adsb: abstract-beam_quad
	$(MAKE) top-views
	$(MAKE) synth-biya_adsb
	signoff run signoff/biya_adsb.toml --early build/flow/biya_adsb/results/ihp-sg13g2/biya_adsb/base/1_2_yosys.v \
		--out build/signoff/biya_adsb.early

# Testbench, coverage and mutants for continuous integration
# The two levels run side by side, since each level's mutants take about
# 20 minutes.
ci-bench:
	$(MAKE) -j2 $(addprefix ci-bench-,$(LEVELS))

# The sign-off command's own builds run make, and would take over this make's
# job server, so they get a clean environment.
ci-bench-%:
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/$*.ci

# Continuous integration
ci: ci-bench early-beam_quad early-biya_adsb reset-sim reset-sim-bad equiv equiv-bad
	$(PYTHON) scripts/check_floorplan.py --level beam_quad

# Full sign-off of every level, partition first
signoff: $(addprefix signoff-,$(LEVELS))

signoff-beam_quad: eco-beam_quad

signoff-%:
	signoff run signoff/$*.toml -D variant=func --out build/signoff/$*-func
	signoff run signoff/$*.toml -D variant=shift --out build/signoff/$*-shift

# The project's own checks on the final databases, after the sign-off runs
signoff: own-checks
own-checks: reset-sim check-quad-inputs hold-area-beam_quad hold-area-biya_adsb check-chains-beam_quad check-chains-biya_adsb \
	scan-sim-beam_quad scan-sim-biya_adsb shift-fill-biya_adsb shift-ir-biya_adsb clock-tree-beam_quad clock-tree-biya_adsb keepout flat-timing

# Synchronizer MTBF from ngspice runs of the flop cell
mtbf:
	$(PYTHON) analysis/mtbf/mtbf.py --folder build/mtbf

clean:
	rm -rf build/*
