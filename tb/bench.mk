BENCH_DIR ?= build/tb
BENCH_RUNS ?= workload set_switch capture_train ahb conflicts reset_tx reset_trn reset_fab phase fullscale test_mode
BENCH_FILES = $(sort $(wildcard rtl/*.sv)) $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv) \
              tb/dpd_reference_pkg.sv tb/midge_dpd_tb.sv
BENCH_FLAGS = --binary --timing -j 2 --output-groups 4 --output-split-cfuncs 1000 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              --x-initial unique --x-assign unique --top-module midge_dpd_tb

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/midge_dpd_tb

$(BENCH_DIR)/obj/midge_dpd_tb: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o midge_dpd_tb $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Each run's log ends in BENCH PASS or BENCH FAIL; the summary fails unless every run passed.
bench: bench-build
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/obj/midge_dpd_tb +test=$$run +period_ns=0.8138 > $(BENCH_DIR)/$$run.log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	    [ -n "$$verdict" ] || verdict="BENCH FAIL no verdict"; \
	    printf '%-14s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$verdict"; \
	    case "$$verdict" in "BENCH PASS") ;; *) status=1;; esac; \
	done; \
	exit $$status
