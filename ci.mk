SIGNOFF_OUT ?= build/signoff

.PHONY: ci signoff-function signoff-early

# FUNCTION
# The bench, its coverage and mutants, and the locked limits, judged by signoff on the RTL alone.
SIGNOFF_FUNCTION_CORES ?= 6
signoff-function:
	signoff run signoff/midge_dpd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_FUNCTION_CORES) \
	    --out $(SIGNOFF_OUT)/function

# EARLY CONSTRAINT CHECK
# Each mode's constraints and the taps, on the database that the CI flow placed.
signoff-early: $(STAMP)/global_place.$(GLOBAL_PLACE_KEY)
	signoff run signoff/midge_dpd.toml --early $(BUILD_DIR)/global_place.odb --out $(SIGNOFF_OUT)/early

CI_FUNCTION = model-test occ-sim fourstate-sim sync-readback-sim test-sync-readback-sim signoff-function
CI_LAYOUT = ci-flow test-ci-flow signoff-early check-floorplan test-check-floorplan

.PHONY: ci-function ci-layout

# The function checks and the layout checks share nothing, so they run side
# by side, each group in order: signoff on 6 cores beside the flow's 8
# threads.
ci-function:
	for step in $(CI_FUNCTION); do $(MAKE) --no-print-directory $$step || exit 1; done

ci-layout:
	for step in $(CI_LAYOUT); do $(MAKE) --no-print-directory $$step || exit 1; done

# Make stops when either group fails, so reaching the echo means every step passed.
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	@echo "ci: $(words $(CI_FUNCTION) $(CI_LAYOUT)) passed, 0 failed"
