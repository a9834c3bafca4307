SIGNOFF_OUT ?= build/signoff

.PHONY: ci signoff-function signoff-early

# FUNCTION
# The bench, its coverage and mutants, and the locked limits, judged by signoff on the RTL alone.
signoff-function:
	signoff run signoff/midge_dpd.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# EARLY CONSTRAINT CHECK
# Each mode's constraints and the taps, on the database that the CI flow placed.
signoff-early: $(STAMP)/global_place.$(GLOBAL_PLACE_KEY)
	signoff run signoff/midge_dpd.toml --early $(BUILD_DIR)/global_place.odb --out $(SIGNOFF_OUT)/early

CI_STEPS = model-test occ-sim fourstate-sim signoff-function ci-flow test-ci-flow signoff-early check-floorplan test-check-floorplan

# Make stops at the first failing step, so reaching this line means every step passed.
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
