SYNC_DIR ?= build/sync_readback
SYNC_RTL = rtl/ahb_regs.sv rtl/cdc_hs_src.sv rtl/cdc_sync.sv
SYNC_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sync_readback_tb

.PHONY: sync-readback-sim test-sync-readback-sim

# READ-BACK OF THE SYNC STATE
# The register file leaves reset with idle channels and sends one QUERY, or
# one more for each read-back that finds the capture running, or none and a
# RESTORE when clk_tx is down. Nothing follows in 4,000 cycles.
SYNC_RUNS = idle:+running=0 running:+running=3 tx_down:+tx_down
sync-readback-sim:
	mkdir -p $(SYNC_DIR)
	verilator $(SYNC_FLAGS) --Mdir $(SYNC_DIR)/obj -o tb tests/sync_readback/sync_readback_tb.sv $(SYNC_RTL) \
	    > $(SYNC_DIR)/build.log 2>&1 || { tail -20 $(SYNC_DIR)/build.log; exit 1; }
	for run in $(SYNC_RUNS); do \
	    $(SYNC_DIR)/obj/tb $${run#*:} > $(SYNC_DIR)/$${run%%:*}.log 2>&1 || { tail -5 $(SYNC_DIR)/$${run%%:*}.log; exit 1; }; \
	    echo "$${run%%:*}: $$(grep '^sync_readback_tb' $(SYNC_DIR)/$${run%%:*}.log | tr '\n' ' ')"; \
	    grep -q "^sync_readback_tb PASS$$" $(SYNC_DIR)/$${run%%:*}.log || exit 1; \
	done

# The bench must fail on release 1.2's register file, whose read-back stays
# armed after the sync state, here where the state ends with clk_tx down.
test-sync-readback-sim:
	rm -rf $(SYNC_DIR)/armed
	mkdir -p $(SYNC_DIR)/armed
	cp -r rtl $(SYNC_DIR)/armed/
	patch -p1 -s -d $(SYNC_DIR)/armed < tests/cases/sync_readback/armed.patch
	verilator $(SYNC_FLAGS) --Mdir $(SYNC_DIR)/armed/obj -o tb tests/sync_readback/sync_readback_tb.sv \
	    $(addprefix $(SYNC_DIR)/armed/,$(SYNC_RTL)) > $(SYNC_DIR)/armed/build.log 2>&1 \
	    || { tail -20 $(SYNC_DIR)/armed/build.log; exit 1; }
	$(SYNC_DIR)/armed/obj/tb +tx_down > $(SYNC_DIR)/armed/sim.log 2>&1 || true
	grep "^sync_readback_tb" $(SYNC_DIR)/armed/sim.log
	if grep -q "^sync_readback_tb PASS$$" $(SYNC_DIR)/armed/sim.log; then \
	    echo "sync_readback_tb passed an armed read-back"; exit 1; fi
	grep -q "^sync_readback_tb FAIL" $(SYNC_DIR)/armed/sim.log || { echo "sync_readback_tb gave no verdict"; exit 1; }
	echo "sync_readback_tb caught the armed read-back"
