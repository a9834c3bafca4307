DB ?= build/flow/final/midge_dpd.odb
FLOORPLAN_DB ?= build/flow/spares.odb
UNBUILT_DB ?= build/flow/place.odb
CLOCK_CHECKS_DIR ?= build/clock_checks
CLOCK_CHECKS_THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD ?= openroad

CLOCK_TREE = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CLOCK_CHECKS_THREADS) \
    $(OPENROAD) -exit -no_init -no_splash -threads $(CLOCK_CHECKS_THREADS) scripts/clock_tree.tcl
CELL_MIX = $(OPENROAD) -python -exit scripts/cell_mix.py

.PHONY: clock-checks test-clock-checks

# INSERTION, SKEW, SLVT AND OUTLINE
# Every check runs, so that one report holds all misses, and the target
# fails after the last if any failed.
clock-checks:
	mkdir -p $(CLOCK_CHECKS_DIR)/report
	status=0; \
	for mode in func capture; do \
	    DB=$(DB) MODE=$$mode OUT=$(CLOCK_CHECKS_DIR)/report $(CLOCK_TREE) \
	        > $(CLOCK_CHECKS_DIR)/report/clock_tree.$$mode.log 2>&1 || status=1; \
	    cat $(CLOCK_CHECKS_DIR)/report/clock_tree.$$mode.txt || status=1; \
	done; \
	$(CELL_MIX) $(DB) --floorplan $(FLOORPLAN_DB) --out $(CLOCK_CHECKS_DIR)/report \
	    > $(CLOCK_CHECKS_DIR)/report/cell_mix.log 2>&1 || status=1; \
	cat $(CLOCK_CHECKS_DIR)/report/cell_mix.txt || status=1; \
	exit $$status

# PLANTED FAULTS
# A copy of the database gets a macro clock pin behind delay buffers, an
# open macro clock pin, logic swapped to SLVT and a cell out of the core.
# Each script must fail on it and name each fault. The placed database,
# whose clocks have no tree yet, must fail as well.
BAD_CLOCK_DIR := $(CLOCK_CHECKS_DIR)/bad
BAD_DB := $(BAD_CLOCK_DIR)/$(notdir $(DB))

test-clock-checks:
	rm -rf $(BAD_CLOCK_DIR)
	mkdir -p $(BAD_CLOCK_DIR)
	DB=$(DB) BAD_DIR=$(BAD_CLOCK_DIR) $(OPENROAD) -exit -no_init -no_splash tests/cases/clock_checks/damage.tcl \
	    > $(BAD_CLOCK_DIR).log 2>&1
	if DB=$(BAD_DB) MODE=func OUT=$(BAD_CLOCK_DIR) $(CLOCK_TREE) > $(BAD_CLOCK_DIR)/clock_tree.log 2>&1; then \
	    echo "clock_tree passed a damaged tree"; exit 1; fi
	grep -Eq "^FAIL clk_tx (skew|insertion): .*u_capture_mem\.macro_2/wclk$$" $(BAD_CLOCK_DIR)/clock_tree.func.txt \
	    || { echo "clock_tree missed: macro clock pin behind delay buffers"; exit 1; }
	grep -q "^FAIL clk_trn macro pins: u_coeff_mem.macro_4/wclk is not on the clk_trn tree" $(BAD_CLOCK_DIR)/clock_tree.func.txt \
	    || { echo "clock_tree missed: open macro clock pin"; exit 1; }
	if DB=$(UNBUILT_DB) MODE=capture OUT=$(BAD_CLOCK_DIR)/unbuilt $(CLOCK_TREE) > $(BAD_CLOCK_DIR)/unbuilt.log 2>&1; then \
	    echo "clock_tree passed a database without clock trees"; exit 1; fi
	grep -q "^FAIL clk_tx tree: clock tree not built" $(BAD_CLOCK_DIR)/unbuilt/clock_tree.capture.txt \
	    || { echo "clock_tree missed: clocks without a tree"; exit 1; }
	if $(CELL_MIX) $(BAD_DB) --floorplan $(FLOORPLAN_DB) --out $(BAD_CLOCK_DIR) > $(BAD_CLOCK_DIR)/cell_mix.log 2>&1; then \
	    echo "cell_mix passed a damaged database"; exit 1; fi
	grep -q "^FAIL SLVT share: " $(BAD_CLOCK_DIR)/cell_mix.txt || { echo "cell_mix missed: SLVT share"; exit 1; }
	grep -F "FAIL placement: " $(BAD_CLOCK_DIR)/cell_mix.txt | grep -Fq "$$(sed -n 's/^moved //p' $(BAD_CLOCK_DIR)/damage.txt)" \
	    || { echo "cell_mix missed: cell outside the core"; exit 1; }
	echo "clock_tree and cell_mix caught every planted fault"

# MODE-SELECT DELAY
# The delay from test_mode and test_se to each controller's clock mux at SS,
# on the final database with its SPEF, against tester rule 1's 2 ns.
SPEF ?= build/flow/final/midge_dpd.spef
.PHONY: mode-select-delay
mode-select-delay:
	mkdir -p $(CLOCK_CHECKS_DIR)/report
	DB=$(DB) SPEF=$(SPEF) CORNER=SS BUILD_DIR=$(BUILD_DIR) THREADS=$(CLOCK_CHECKS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(CLOCK_CHECKS_THREADS) scripts/mode_select_delay.tcl \
	    > $(CLOCK_CHECKS_DIR)/report/mode_select_delay.log 2>&1 \
	    || { tail -5 $(CLOCK_CHECKS_DIR)/report/mode_select_delay.log; exit 1; }
	grep -E "^u_occ_|max_delay|^mode-select" $(CLOCK_CHECKS_DIR)/report/mode_select_delay.log

# The check must fail against a 10 ps bound.
.PHONY: test-mode-select-delay
test-mode-select-delay:
	mkdir -p $(CLOCK_CHECKS_DIR)/bad
	if MODE_SELECT_LIMIT=10 DB=$(DB) SPEF=$(SPEF) CORNER=SS BUILD_DIR=$(BUILD_DIR) THREADS=$(CLOCK_CHECKS_THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -no_splash -threads $(CLOCK_CHECKS_THREADS) \
	    scripts/mode_select_delay.tcl > $(CLOCK_CHECKS_DIR)/bad/mode_select_delay.log 2>&1; then \
	    echo "mode-select delay passed a 10 ps bound"; exit 1; fi
	grep -q "mode-select delay over 10 ps" $(CLOCK_CHECKS_DIR)/bad/mode_select_delay.log \
	    || { echo "mode-select delay failed for another reason"; exit 1; }
	echo "mode-select delay caught the 10 ps bound"
