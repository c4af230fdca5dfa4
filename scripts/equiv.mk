# Equivalence proofs of the retimed units

EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIV_DIR   = $(EQUIV_ROOT)/build/equiv

.PHONY: equiv equiv-bad equiv-run-bad

# Prove one unit against its RTL before the timing change: name, sby file, task
# sby reads the paths of its files from the folder that it starts in, so it
# starts in formal/.
define equiv_prove
	@mkdir -p $(EQUIV_DIR)
	@echo "Equivalence: proving $(1)"
	@cd $(EQUIV_ROOT)/formal && start=$$(date +%s); \
		sby -f -d $(EQUIV_DIR)/$(1) $(2) $(3) > $(EQUIV_DIR)/$(1).log 2>&1; status=$$?; \
		grep "summary: *failed assertion\|DONE (" $(EQUIV_DIR)/$(1).log; \
		if test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(EQUIV_DIR)/$(1).log; then \
			echo "Equivalence: $(1) PASS in $$(( $$(date +%s) - start )) s"; \
		else echo "Equivalence: $(1) FAIL, log in $(EQUIV_DIR)/$(1).log"; exit 1; fi
endef

equiv:
	$(call equiv_prove,event_counter,event_counter.sby,)
	$(call equiv_prove,parity_repair,parity_repair.sby,rtl)

# The bad case loads the pair flag from the preparing phase, so every pair is
# compared with the wrong key
equiv-bad:
	mkdir -p $(EQUIV_DIR)/bad
	sed -f $(EQUIV_ROOT)/tests/cases/parity_repair_bad.sed $(EQUIV_ROOT)/rtl/parity_repair.v > $(EQUIV_DIR)/bad/parity_repair.v
	! cmp -s $(EQUIV_ROOT)/rtl/parity_repair.v $(EQUIV_DIR)/bad/parity_repair.v
	! $(MAKE) -f $(EQUIV_ROOT)/scripts/equiv.mk --no-print-directory equiv-run-bad
	grep -q "DONE (FAIL, rc=2)" $(EQUIV_DIR)/parity_repair_bad.log
	grep -q "summary: *failed assertion" $(EQUIV_DIR)/parity_repair_bad.log
	@echo "Equivalence: bad case fails as it must"

equiv-run-bad:
	$(call equiv_prove,parity_repair_bad,parity_repair.sby,bad)
