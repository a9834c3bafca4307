OCC_DIR ?= build/occ
OCC_RTL = rtl/occ.sv rtl/occ_fab.sv rtl/occ_config.sv rtl/cdc_sync.sv rtl/cdc_reset.sv rtl/clock_gate.sv rtl/clock_mux.sv
OCC_CELLS = $(wildcard tb/cells/*.sv)
OCC_FILES = tb/occ_tb.sv $(OCC_RTL) $(OCC_CELLS)

# Verilator runs from all ones and from random starts, Icarus from unknown
OCC_RUNS = +verilator+rand+reset+1:+seed=1 \
           +verilator+rand+reset+2:+verilator+seed+2:+seed=2 \
           +verilator+rand+reset+2:+verilator+seed+3:+seed=3:+start=test

.PHONY: occ-sim fourstate-sim

$(OCC_DIR)/obj/occ_tb: $(OCC_FILES)
	mkdir -p $(OCC_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	    --top-module occ_tb --Mdir $(OCC_DIR)/obj -o occ_tb $(OCC_FILES) > $(OCC_DIR)/build.log 2>&1 \
	    || { tail -30 $(OCC_DIR)/build.log; exit 1; }

$(OCC_DIR)/occ_tb.vvp: $(OCC_FILES)
	mkdir -p $(OCC_DIR)
	iverilog -g2012 -s occ_tb -o $@ $(OCC_FILES)

# A run passes when it exits cleanly and its last summary says PASS. The run with +break_rule enters shift straight
# from func and must fail on the cut pulse.
occ-sim: $(OCC_DIR)/obj/occ_tb $(OCC_DIR)/occ_tb.vvp
	@status=0; \
	verdict() { grep -E '^occ_tb (PASS|FAIL):' $$1 | tail -1; }; \
	for run in $(OCC_RUNS) icarus:+seed=4 break:+seed=5:+break_rule; do \
	    args=$$(echo $$run | tr ':' ' '); \
	    case $$run in \
	        icarus:*) log=$(OCC_DIR)/icarus.log; vvp -n $(OCC_DIR)/occ_tb.vvp $${args#icarus} > $$log 2>&1;; \
	        break:*) log=$(OCC_DIR)/break.log; $(OCC_DIR)/obj/occ_tb $${args#break} > $$log 2>&1;; \
	        *) log=$(OCC_DIR)/$$(echo $$run | tr ':+' '_.' ).log; $(OCC_DIR)/obj/occ_tb $$args > $$log 2>&1;; \
	    esac; \
	    code=$$?; \
	    line=$$(verdict $$log); \
	    case $$run in \
	        break:*) case "$$code $$line" in [1-9]*" occ_tb FAIL: "*) echo "$$run: caught as expected, $$line";; *) status=1; echo "$$run: not caught, exit $$code $$line";; esac;; \
	        *) case "$$code $$line" in "0 occ_tb PASS: "*" 0 failed") echo "$$run: $$line";; *) status=1; echo "$$run: exit $$code $$line";; esac;; \
	    esac; \
	done; \
	[ $$status = 0 ] && echo "occ-sim PASS" || { echo "occ-sim FAIL"; exit 1; }

# The four-state simulation takes the clocking units alone, or the whole top with FOURSTATE_TOP=1
FOURSTATE_TOP ?=
FOURSTATE_FILES = tb/fourstate_tb.sv $(OCC_CELLS) \
                  $(if $(FOURSTATE_TOP),$(sort $(wildcard rtl/*.sv)) $(wildcard tb/macros/*.sv),$(OCC_RTL))

$(OCC_DIR)/fourstate_tb.vvp: $(FOURSTATE_FILES)
	mkdir -p $(OCC_DIR)
	iverilog -g2012 -s fourstate_tb $(if $(FOURSTATE_TOP),-DFOURSTATE_TOP) -o $@ $(FOURSTATE_FILES)

# The run with +no_shift powers up in capture without a shift, which leaves the pulse logic unknown, and must fail
fourstate-sim: $(OCC_DIR)/fourstate_tb.vvp
	@status=0; \
	for run in func test test:+no_shift; do \
	    log=$(OCC_DIR)/fourstate_$$(echo $$run | tr ':+' '_.').log; \
	    vvp -n $(OCC_DIR)/fourstate_tb.vvp +start=$$(echo $$run | tr ':' ' ') > $$log 2>&1; \
	    code=$$?; \
	    line=$$(grep -E '^fourstate_tb (PASS|FAIL):' $$log | tail -1); \
	    case $$run in \
	        *no_shift) case "$$code $$line" in [1-9]*" fourstate_tb FAIL: "*) echo "$$run: caught as expected, $$line";; *) status=1; echo "$$run: not caught, exit $$code $$line";; esac;; \
	        *) case "$$code $$line" in "0 fourstate_tb PASS: "*" 0 failed") echo "$$run: $$line";; *) status=1; echo "$$run: exit $$code $$line";; esac;; \
	    esac; \
	done; \
	[ $$status = 0 ] && echo "fourstate-sim PASS" || { echo "fourstate-sim FAIL"; exit 1; }
