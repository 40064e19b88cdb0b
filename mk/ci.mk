# Continuous integration and sign-off runs

SIGNOFF_CORES ?= 8
# Extra options of the whole sign-off run, such as --record or --release
SIGNOFF_ARGS ?=
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-early ci-vt signoff-function

# Check the sources and the bench against the locked limits
signoff-function:
	signoff run signoff/tcu.toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION) --out $(BUILD)/signoff/function

# Judge constraints and taps on the placed database
ci-early: place-ci
	signoff run signoff/tcu.toml -j $(SIGNOFF_CORES) --early $(CI_PLACED_ODB) --out $(BUILD)/signoff/early

# Hold the placed cells to the Vt mix
ci-vt: place-ci
	$(MAKE) --no-print-directory check-vt VT_DATABASE=$(CI_PLACED_ODB)

# Run every CI step, keep going past a failure and count the results
ci:
	@passed=0; failed=0; \
	for step in signoff-function place-ci ci-early check-floorplan check-floorplan-bad place-ci-bad \
	    ci-vt check-reset-sim checks-bad sim-faults sim-faults-bad; do \
	    echo "ci: step $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Rebuild every level to GDS, through the ECO, the route fix and the hand-off views, then run the whole sign-off and the own checks
.PHONY: signoff
signoff: route-fix handoff-views
	signoff run signoff/tcu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory checks
