# ============================================================================
# checks.mk  Project checks and the continuous-integration target
# ============================================================================

CI_OUT      := build/ci
CI_STEPS    := ci-function ci-place check-floorplan check-floorplan-fault
OPENROAD    := openroad -exit -no_splash -no_init

.PHONY: ci $(CI_STEPS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, and the last line counts the steps that passed and failed.
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "=== $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "=== $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's function group on the RTL
ci-function:
	signoff run signoff/pcu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_OUT)/function

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------

FLOORPLAN_RULES = FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb FLOW_CONFIG=flow/config.mk SCAN_CHAINS=12 \
  $(OPENROAD) flow/checks/floorplan_rules.tcl

check-floorplan: $(RESULTS)/3_3_place_gp.done
	@mkdir -p $(CI_OUT)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb $(FLOORPLAN_RULES) | tee $(CI_OUT)/floorplan_rules.log

# A placed database with two pins swapped and a macro turned must fail the
# rules on exactly those items.
check-floorplan-fault: $(RESULTS)/3_3_place_gp.done
	@mkdir -p $(CI_OUT)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(CI_OUT)/floorplan_bad.odb \
	  $(OPENROAD) tests/cases/floorplan_bad.tcl > $(CI_OUT)/floorplan_bad.log 2>&1
	! PLACED_ODB=$(CI_OUT)/floorplan_bad.odb $(FLOORPLAN_RULES) > $(CI_OUT)/floorplan_fault.log 2>&1
	grep -q '^FAIL pins/south_order' $(CI_OUT)/floorplan_fault.log
	grep -q '^FAIL macros/orientation' $(CI_OUT)/floorplan_fault.log
	@echo "floorplan rules fail on the bad input as expected"
