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
# from func and must fail on the cut pulse. The edge run changes test_se and test_mode exactly 2 ns after a clk_shift
# fall and must pass. The inside run changes them 50 ps after the fall, and must fail with a runt pulse on both PLL
# controllers, not only on the rule check.
occ-sim: $(OCC_DIR)/obj/occ_tb $(OCC_DIR)/occ_tb.vvp
	@status=0; \
	verdict() { grep -E '^occ_tb (PASS|FAIL):' $$1 | tail -1; }; \
	for run in $(OCC_RUNS) icarus:+seed=4 break:+seed=5:+break_rule edge:+seed=6:+change_after_fall=2000 \
	        inside:+seed=7:+change_after_fall=50; do \
	    args=$$(echo $$run | tr ':' ' '); \
	    case $$run in \
	        icarus:*) log=$(OCC_DIR)/icarus.log; vvp -n $(OCC_DIR)/occ_tb.vvp $${args#icarus} > $$log 2>&1;; \
	        break:*|edge:*|inside:*) name=$${run%%:*}; log=$(OCC_DIR)/$$name.log; $(OCC_DIR)/obj/occ_tb $${args#$$name} > $$log 2>&1;; \
	        *) log=$(OCC_DIR)/$$(echo $$run | tr ':+' '_.' ).log; $(OCC_DIR)/obj/occ_tb $$args > $$log 2>&1;; \
	    esac; \
	    code=$$?; \
	    line=$$(verdict $$log); \
	    case $$run in \
	        break:*) case "$$code $$line" in [1-9]*" occ_tb FAIL: "*) echo "$$run: caught as expected, $$line";; *) status=1; echo "$$run: not caught, exit $$code $$line";; esac;; \
	        inside:*) if [ $$code != 0 ] && echo "$$line" | grep -q '^occ_tb FAIL: ' \
	                     && grep -q '^ERROR .*u_monitor_tx high phase' $$log && grep -q '^ERROR .*u_monitor_trn high phase' $$log; then \
	                      echo "$$run: caught as expected, $$line"; \
	                  else status=1; echo "$$run: runt not caught, exit $$code $$line"; fi;; \
	        *) case "$$code $$line" in "0 occ_tb PASS: "*" 0 failed") echo "$$run: $$line";; *) status=1; echo "$$run: exit $$code $$line";; esac;; \
	    esac; \
	done; \
	[ $$status = 0 ] && echo "occ-sim PASS" || { echo "occ-sim FAIL"; exit 1; }

# FOUR-STATE SIMULATION
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_FILES = tb/fourstate_tb.sv $(OCC_CELLS) $(sort $(wildcard rtl/*.sv)) $(wildcard tb/macros/*.sv)

# A run is its start and plusargs. A run that must fail also names a message that its log must show: capture
# without a shift leaves the pulse logic unknown, a skipped rst_tx_n leaves the clk_tx domain unknown, and weight
# registers that load the macro read data in place of holding become unknown.
FOURSTATE_RUNS = func test hold
FOURSTATE_BAD = test:+no_shift:dut.u_occ_tx.enable \
                func:+skip_reset=tx:dut.tx_up \
                hold:+hold_off:weight.operands.x

$(FOURSTATE_DIR)/fourstate_tb.vvp: $(FOURSTATE_FILES)
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -s fourstate_tb -o $@ $(FOURSTATE_FILES) > $(FOURSTATE_DIR)/build.log 2>&1 \
	    || { grep -v 'sorry: constant selects' $(FOURSTATE_DIR)/build.log | tail -30; exit 1; }

fourstate-sim: $(FOURSTATE_DIR)/fourstate_tb.vvp
	@status=0; \
	for run in $(FOURSTATE_RUNS) $(FOURSTATE_BAD); do \
	    start=$$(echo $$run | cut -d: -f1); \
	    args=$$(echo $$run | cut -s -d: -f2); \
	    message=$$(echo $$run | cut -s -d: -f3); \
	    log=$(FOURSTATE_DIR)/$$(echo $$start$$args | tr '+=' '._').log; \
	    vvp -n $(FOURSTATE_DIR)/fourstate_tb.vvp +start=$$start $$args > $$log 2>&1; \
	    code=$$?; \
	    line=$$(grep -E '^fourstate_tb (PASS|FAIL):' $$log | tail -1); \
	    if [ -z "$$message" ]; then \
	        case "$$code $$line" in "0 fourstate_tb PASS: "*" 0 failed") echo "$$run: $$line";; \
	            *) status=1; echo "$$run: exit $$code $$line"; grep '^ERROR' $$log | head -20;; esac; \
	    elif [ $$code != 0 ] && echo "$$line" | grep -q '^fourstate_tb FAIL: ' && grep -q "^ERROR .*$$message" $$log; then \
	        echo "$$start $$args: caught as expected, $$line"; \
	    else \
	        status=1; echo "$$start $$args: not caught, exit $$code $$line"; \
	    fi; \
	done; \
	[ $$status = 0 ] && echo "fourstate-sim PASS" || { echo "fourstate-sim FAIL"; exit 1; }
