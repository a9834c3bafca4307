THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/flow
VT_LIST ?= LVT RVT SLVT
ABC_DELAY_PS ?= 814
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TOP ?= midge_dpd

export THREADS FLOW_HOME PLATFORM_DIR BUILD_DIR VT_LIST ABC_DELAY_PS RTL_FILES TOP

YOSYS ?= yosys
PYTHON_EXE ?= python3
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

.PHONY: all flow ci-flow synth scan floorplan pdn spares global_place place cts grt_func grt route eco final views ir ir-images signoff clean-flow check-floorplan test-check-floorplan test-ci-flow

all: flow

# CONTENT KEYS
# A stage reruns when the content of its scripts, inputs or settings
# changes, not when a date does. Each key folds in the key of the stage
# before it, and the stamp of a stage is named after its key.
digest = $(shell cat $(1) /dev/null | { cat; echo '$(2)'; } | sha256sum | cut -c1-16)

LIB_KEY := $(call digest,,$(PLATFORM_DIR) $(VT_LIST))
SYNTH_KEY := $(call digest,$(RTL_FILES) flow/synth.tcl,$(LIB_KEY) $(TOP) $(ABC_DELAY_PS))
SCAN_KEY := $(call digest,flow/load.tcl flow/scan.tcl,$(SYNTH_KEY))
FLOORPLAN_KEY := $(call digest,flow/load.tcl flow/floorplan.tcl,$(SCAN_KEY))
PDN_KEY := $(call digest,flow/load.tcl flow/pdn.tcl flow/pdn_grid.tcl,$(FLOORPLAN_KEY))
SPARES_KEY := $(call digest,flow/load.tcl flow/spares.tcl,$(PDN_KEY))
GLOBAL_PLACE_KEY := $(call digest,flow/load.tcl flow/global_place.tcl flow/stitch.tcl flow/timing.tcl constraints/func.sdc,$(SPARES_KEY))
PLACE_KEY := $(call digest,flow/load.tcl flow/place.tcl flow/timing.tcl flow/layout_image.py constraints/func.sdc,$(GLOBAL_PLACE_KEY))
CORNER_LIB_KEY := $(call digest,,$(LIB_KEY) FF TT)
CTS_KEY := $(call digest,flow/load.tcl flow/corners.tcl flow/timing.tcl flow/cts_procs.tcl flow/cts_rings.tcl flow/cts.tcl \
    flow/cts_shift.tcl flow/cts_repair.tcl flow/cts_modes.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc,$(PLACE_KEY) $(CORNER_LIB_KEY))
GRT_FUNC_KEY := $(call digest,flow/load.tcl flow/corners.tcl flow/timing.tcl flow/grt.tcl constraints/func.sdc,$(CTS_KEY))
GRT_KEY := $(call digest,flow/load.tcl flow/corners.tcl flow/timing.tcl flow/hold_cells.tcl flow/grt_modes.tcl \
    constraints/func.sdc constraints/shift.sdc constraints/capture.sdc,$(GRT_FUNC_KEY))
ROUTE_KEY := $(call digest,flow/load.tcl flow/corners.tcl flow/route.tcl,$(GRT_KEY))
ECO_ROUTE ?= changed
ECO_KEY := $(call digest,flow/load.tcl flow/corners.tcl flow/signoff_timing.tcl flow/signoff_sta.tcl flow/hold_cells.tcl flow/eco.tcl flow/eco_reroute.tcl flow/extract.tcl \
    flow/eco_route.tcl flow/eco_repair.tcl flow/near_sta.tcl \
    constraints/func.sdc constraints/shift.sdc constraints/capture.sdc,$(ROUTE_KEY) $(ECO_ROUTE))
FINAL_KEY := $(call digest,flow/load.tcl flow/corners.tcl flow/timing.tcl flow/signoff_timing.tcl flow/signoff_sta.tcl \
    flow/recover.tcl flow/final.tcl flow/layout_image.py constraints/func.sdc constraints/shift.sdc constraints/capture.sdc,$(ECO_KEY))

STAMP := $(BUILD_DIR)/stamp
LOG := $(BUILD_DIR)/logs

# Marks a stage done under its key and forgets its older keys.
define stamp
	rm -f $(STAMP)/$(1).*
	touch $(STAMP)/$(1).$(2)
endef

# LIBRARIES
$(STAMP)/lib.$(LIB_KEY):
	mkdir -p $(BUILD_DIR)/lib $(STAMP) $(LOG)
	rm -f $(BUILD_DIR)/lib/*.lib
	for vt in $(VT_LIST); do \
	    for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$${vt}_SS_nldm_*.lib*; do \
	        case $$lib in *FAKE*) continue;; esac; \
	        name=$$(basename $$lib .gz); \
	        if [ "$${lib%.gz}" != "$$lib" ]; then zcat $$lib > $(BUILD_DIR)/lib/$$name; \
	        else cp $$lib $(BUILD_DIR)/lib/$$name; fi; \
	    done; \
	done
	cp $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(BUILD_DIR)/lib/
	$(call stamp,lib,$(LIB_KEY))

# SYNTHESIS
synth: $(STAMP)/synth.$(SYNTH_KEY)
$(STAMP)/synth.$(SYNTH_KEY): $(STAMP)/lib.$(LIB_KEY)
	$(YOSYS) -q -l $(LOG)/synth.log -c flow/synth.tcl
	$(call stamp,synth,$(SYNTH_KEY))

# SCAN REPLACEMENT
scan: $(STAMP)/scan.$(SCAN_KEY)
$(STAMP)/scan.$(SCAN_KEY): $(STAMP)/synth.$(SYNTH_KEY)
	$(OPENROAD_RUN) -log $(LOG)/scan.log flow/scan.tcl
	$(call stamp,scan,$(SCAN_KEY))

# FLOORPLAN, MACROS AND PINS
floorplan: $(STAMP)/floorplan.$(FLOORPLAN_KEY)
$(STAMP)/floorplan.$(FLOORPLAN_KEY): $(STAMP)/scan.$(SCAN_KEY)
	$(OPENROAD_RUN) -log $(LOG)/floorplan.log flow/floorplan.tcl
	$(call stamp,floorplan,$(FLOORPLAN_KEY))

# POWER GRID
pdn: $(STAMP)/pdn.$(PDN_KEY)
$(STAMP)/pdn.$(PDN_KEY): $(STAMP)/floorplan.$(FLOORPLAN_KEY)
	$(OPENROAD_RUN) -log $(LOG)/pdn.log flow/pdn.tcl
	$(call stamp,pdn,$(PDN_KEY))

# SPARE CELLS
# Islands of spare gates and a scan flop, fixed and do-not-touch before
# global placement, so that logic places around them.
spares: $(STAMP)/spares.$(SPARES_KEY)
$(STAMP)/spares.$(SPARES_KEY): $(STAMP)/pdn.$(PDN_KEY)
	$(OPENROAD_RUN) -log $(LOG)/spares.log flow/spares.tcl
	$(call stamp,spares,$(SPARES_KEY))

# GLOBAL PLACEMENT
global_place: $(STAMP)/global_place.$(GLOBAL_PLACE_KEY)
$(STAMP)/global_place.$(GLOBAL_PLACE_KEY): $(STAMP)/spares.$(SPARES_KEY)
	$(OPENROAD_RUN) -log $(LOG)/global_place.log flow/global_place.tcl
	$(call stamp,global_place,$(GLOBAL_PLACE_KEY))

# REPAIR AND DETAILED PLACEMENT
place: $(STAMP)/place.$(PLACE_KEY)
$(STAMP)/place.$(PLACE_KEY): $(STAMP)/global_place.$(GLOBAL_PLACE_KEY)
	$(OPENROAD_RUN) -log $(LOG)/place.log flow/place.tcl
	$(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/place.def $(BUILD_DIR)/reports/place.png
	$(call stamp,place,$(PLACE_KEY))

# FAST AND TYPICAL LIBRARIES
# Repair from the clock tree on sees FF as well as SS. The typical views
# serve the clock slew report. The kit's FF view of the RVT simple cells
# under the older release name is a link to the newer file, which is read
# once under that name.
$(STAMP)/corner_lib.$(CORNER_LIB_KEY): $(STAMP)/lib.$(LIB_KEY)
	for corner in FF TT; do \
	    for vt in $(VT_LIST); do \
	        for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$${vt}_$${corner}_nldm_*.lib*; do \
	            case $$lib in *FAKE*|*_250407*) continue;; esac; \
	            name=$$(basename $$lib .gz); \
	            if [ "$${lib%.gz}" != "$$lib" ]; then zcat $$lib > $(BUILD_DIR)/lib/$$name; \
	            else cp $$lib $(BUILD_DIR)/lib/$$name; fi; \
	        done; \
	    done; \
	done
	$(call stamp,corner_lib,$(CORNER_LIB_KEY))

# CLOCK TREES AND HOLD REPAIR
# The trees are built in two sessions, since the tree builder stops when run
# twice in one. The shift branches are balanced with the shift constraints,
# and hold is repaired in func, then shift, then capture, each with its own
# constraints at SS and FF.
cts: $(STAMP)/cts.$(CTS_KEY)
$(STAMP)/cts.$(CTS_KEY): $(STAMP)/place.$(PLACE_KEY) $(STAMP)/corner_lib.$(CORNER_LIB_KEY)
	$(OPENROAD_RUN) -log $(LOG)/cts_rings.log flow/cts_rings.tcl
	$(OPENROAD_RUN) -log $(LOG)/cts.log flow/cts.tcl
	$(OPENROAD_RUN) -log $(LOG)/cts_shift.log flow/cts_shift.tcl
	$(OPENROAD_RUN) -log $(LOG)/cts_repair.log flow/cts_repair.tcl
	MODE=shift STAGE_IN=cts_func STAGE_OUT=cts_shift_hold $(OPENROAD_RUN) -log $(LOG)/cts_shift_hold.log flow/cts_modes.tcl
	MODE=capture STAGE_IN=cts_shift_hold STAGE_OUT=cts $(OPENROAD_RUN) -log $(LOG)/cts_capture_hold.log flow/cts_modes.tcl
	$(call stamp,cts,$(CTS_KEY))

# GLOBAL ROUTING AND REPAIR
# Repair on global routes in func, then hold in shift and capture in their
# own sessions, then func once more for setup and slew.
grt_func: $(STAMP)/grt_func.$(GRT_FUNC_KEY)
$(STAMP)/grt_func.$(GRT_FUNC_KEY): $(STAMP)/cts.$(CTS_KEY)
	$(OPENROAD_RUN) -log $(LOG)/grt.log flow/grt.tcl
	$(call stamp,grt_func,$(GRT_FUNC_KEY))

grt: $(STAMP)/grt.$(GRT_KEY)
$(STAMP)/grt.$(GRT_KEY): $(STAMP)/grt_func.$(GRT_FUNC_KEY)
	MODE=shift STAGE_IN=grt_func STAGE_OUT=grt_shift $(OPENROAD_RUN) -log $(LOG)/grt_shift.log flow/grt_modes.tcl
	MODE=capture STAGE_IN=grt_shift STAGE_OUT=grt_capture $(OPENROAD_RUN) -log $(LOG)/grt_capture.log flow/grt_modes.tcl
	MODE=func STAGE_IN=grt_capture STAGE_OUT=grt $(OPENROAD_RUN) -log $(LOG)/grt_final.log flow/grt_modes.tcl
	$(call stamp,grt,$(GRT_KEY))

# DETAILED ROUTING
# The router runs alone, so it takes more threads, pinned like the rest.
ROUTE_THREADS ?= 12
route: $(STAMP)/route.$(ROUTE_KEY)
$(STAMP)/route.$(ROUTE_KEY): $(STAMP)/grt.$(GRT_KEY)
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS) -log $(LOG)/route.log flow/route.tcl
	$(call stamp,route,$(ROUTE_KEY))

# ECO ON THE ROUTED BLOCK
# Slew, setup and hold in every mode are repaired on the routed database,
# timed as sign-off times it, with resizing and new cells (flow/eco.tcl).
# Only the nets that the repair changed are then routed, over the wires of
# the others as the router wrote them (flow/eco_route.tcl, shared by every
# ECO). On the routed parasitics, hold endpoints within 5 ps in any mode get
# delay cells where setup leaves room (flow/eco_repair.tcl), and their nets
# are routed the same way. Extraction runs in sessions of its own. With
# ECO_ROUTE=full every signal net is routed again from the placed database
# instead (flow/eco_reroute.tcl, release 1.1's route).
ECO_RUN = THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS)

# Route of the nets without wires from stage $(1) to stage $(2). A route
# that stops on a pin without an access point (DRT-1231) starts again with
# that pin's net cleared, at most three times.
define eco_route
	rm -f $(BUILD_DIR)/$(2).clear; \
	for attempt in 1 2 3 4; do \
	    if STAGE_IN=$(1) STAGE_OUT=$(2) CLEAR_FILE=$(BUILD_DIR)/$(2).clear \
	        $(ECO_RUN) -log $(LOG)/$(2).route_$$attempt.log flow/eco_route.tcl; then exit 0; fi; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOG)/$(2).route_$$attempt.log); \
	    test -n "$$pins" || exit 1; \
	    printf "%s\n" "$$pins" >> $(BUILD_DIR)/$(2).clear; \
	    echo "eco route $(2): attempt $$attempt stopped on $$pins"; \
	done; \
	exit 1
endef

eco: $(STAMP)/eco.$(ECO_KEY)
$(STAMP)/eco.$(ECO_KEY): $(STAMP)/route.$(ROUTE_KEY)
	$(ECO_RUN) -log $(LOG)/eco.log flow/eco.tcl
	if [ "$(ECO_ROUTE)" = full ]; then \
	    $(ECO_RUN) -log $(LOG)/eco_reroute.log flow/eco_reroute.tcl; \
	fi
	$(if $(filter full,$(ECO_ROUTE)),,$(call eco_route,eco/placed,eco_routed))
	REPAIR_IN=eco_routed REPAIR_OUT=eco_repaired $(ECO_RUN) -log $(LOG)/eco_repair.log flow/eco_repair.tcl
	$(call eco_route,eco_repaired,eco)
	EXTRACT_STAGE=eco EXTRACT_SPEF=$(BUILD_DIR)/eco/eco.spef $(ECO_RUN) -log $(LOG)/eco_extract_after.log flow/extract.tcl
	$(call stamp,eco,$(ECO_KEY))

# LEAKAGE RECOVERY, FILL, VIEWS AND GDS
# Logic cells with setup slack to spare first take a higher threshold
# voltage, with no wire moved (flow/recover.tcl). The GDS takes the cells'
# layouts from the kit. The register files have an abstract only and stay
# empty cells, to be replaced at the top.
FINAL_DIR := $(BUILD_DIR)/final
GDS_FILES := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
final: $(STAMP)/final.$(FINAL_KEY)
$(STAMP)/final.$(FINAL_KEY): $(STAMP)/eco.$(ECO_KEY)
	$(OPENROAD_RUN) -log $(LOG)/recover.log flow/recover.tcl
	$(OPENROAD_RUN) -log $(LOG)/final.log flow/final.tcl
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL_DIR)/klayout.lyt --lef-files $(TECH_LEFS) --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DIR)/$(TOP).def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(FINAL_DIR)/$(TOP).gds \
	    -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOG)/gds.log 2>&1 || { tail -20 $(LOG)/gds.log; exit 1; }
	$(PYTHON_EXE) flow/layout_image.py $(FINAL_DIR)/$(TOP).def $(BUILD_DIR)/reports/final.png
	$(PYTHON_EXE) flow/congestion_image.py $(FINAL_DIR)/$(TOP).def $(BUILD_DIR)/reports/congestion.png
	$(call stamp,final,$(FINAL_KEY))

flow: final

# SIGN-OFF
# signoff judges the final layout. The project's own checks then cover what
# it does not measure. A check that fails is open only if signoff/pending
# lists it under its own name.
OWN_CHECKS := scan-sim test-scan-sim clock-checks test-clock-checks mode-select-delay test-mode-select-delay occ-sim \
    fourstate-sim sync-readback-sim
RECORD ?= --record
signoff: $(STAMP)/final.$(FINAL_KEY)
	status=0; \
	signoff run signoff/midge_dpd.toml $(RECORD) || status=1; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check: pass"; \
	    elif grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then echo "own check $$check: open (pending)"; \
	    else echo "own check $$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(BUILD_DIR)/stamp

# IR DROP ESTIMATE
ir: $(STAMP)/cts.$(CTS_KEY)
	$(OPENROAD_RUN) flow/ir_estimate.tcl > $(LOG)/ir.log 2>&1
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(LOG)/ir.log > $(BUILD_DIR)/reports/ir.txt

# DROP MAPS
# Sign-off's static drop of each rail, worst per 2 um tile, on the die of
# the floorplan (193.104 x 122.310 um).
SIGNOFF_IR := build/signoff/$(TOP)/ir
ir-images:
	$(PYTHON_EXE) flow/ir_image.py $(SIGNOFF_IR)/VDD.voltage.csv 0.63 193.104 122.310 $(BUILD_DIR)/reports/ir_VDD.png
	$(PYTHON_EXE) flow/ir_image.py $(SIGNOFF_IR)/VSS.voltage.csv 0.0 193.104 122.310 $(BUILD_DIR)/reports/ir_VSS.png

# CI FLOW
# Through global placement, then each mode's constraints, the macros and
# the supplies. A constraint that names nothing fails through its warning.
ci-flow: $(STAMP)/global_place.$(GLOBAL_PLACE_KEY)
	for mode in func shift capture; do \
	    MODE=$$mode $(OPENROAD_RUN) -log $(LOG)/ci.$$mode.log flow/ci_checks.tcl || exit 1; \
	    if grep -E "WARNING STA-036[0-9]" $(LOG)/ci.$$mode.log; then \
	        echo "$$mode constraints name objects that do not exist"; exit 1; fi; \
	done

# The CI checks must fail on a damaged copy: a macro out of the core, a cell
# cut from its supply, outputs without a delay and a port that does not
# exist.
BAD_CI_DIR := $(BUILD_DIR)/bad_ci
test-ci-flow: $(STAMP)/global_place.$(GLOBAL_PLACE_KEY)
	rm -rf $(BAD_CI_DIR)
	BAD_DIR=$(BAD_CI_DIR) $(OPENROAD) -exit -no_init tests/cases/ci_checks/damage.tcl > /dev/null
	mkdir -p $(BAD_CI_DIR)/constraints
	sed -e '/set_output_delay.*m_axis/d' -e '$$a set_input_delay 0 -clock clk_tx [get_ports no_such_port]' \
	    constraints/func.sdc > $(BAD_CI_DIR)/constraints/func.sdc
	if MODE=func CI_STAGE=bad_ci/global_place CONSTRAINTS=$(BAD_CI_DIR)/constraints \
	    $(OPENROAD_RUN) -log $(BAD_CI_DIR)/ci.log flow/ci_checks.tcl > /dev/null 2>&1; then \
	    echo "ci_checks passed a damaged design"; exit 1; fi
	grep -q "FAIL macro u_capture_mem.macro_4 leaves the core" $(BAD_CI_DIR)/ci.log || { echo "missed: macro"; exit 1; }
	grep -q "FAIL unconnected supply pin" $(BAD_CI_DIR)/ci.log || { echo "missed: supply"; exit 1; }
	grep -q "FAIL func: unconstrained output m_axis" $(BAD_CI_DIR)/ci.log || { echo "missed: outputs without delay"; exit 1; }
	grep -q "WARNING STA-036" $(BAD_CI_DIR)/ci.log || { echo "missed: port that does not exist"; exit 1; }
	echo "ci_checks caught every planted fault"

# FLOORPLAN, SPARE AND SCAN CHECK
# Macros, pins, spares and chains are final at global placement, so CI need
# not wait for detailed placement. Utilization counts the spares.
check-floorplan: $(STAMP)/global_place.$(GLOBAL_PLACE_KEY)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD_DIR)/spares.odb $(BUILD_DIR)/global_place.odb

# The check must fail on the damaged copies, and name each fault.
BAD_DIR := $(BUILD_DIR)/bad_floorplan
test-check-floorplan: $(STAMP)/global_place.$(GLOBAL_PLACE_KEY)
	rm -rf $(BAD_DIR)
	BAD_DIR=$(BAD_DIR) $(OPENROAD) -exit -no_init tests/cases/check_floorplan/damage.tcl > /dev/null
	BAD_DIR=$(BAD_DIR) $(OPENROAD) -exit -no_init tests/cases/check_floorplan/damage_placed.tcl > /dev/null
	if $(OPENROAD) -python -exit scripts/check_floorplan.py $(BAD_DIR)/spares.odb $(BAD_DIR)/global_place.odb \
	    > $(BAD_DIR)/check.txt 2>&1; then \
	    echo "check_floorplan passed a damaged layout"; exit 1; fi
	for item in utilization "macro legality" "macro orientation" "pin sides" "spare count" "spare placement" \
	    "spare ties"; do \
	    grep -q "^FAIL $$item:" $(BAD_DIR)/check.txt || { echo "check_floorplan missed: $$item"; exit 1; }; done
	echo "check_floorplan caught every planted fault"

# SIMULATION AND MODEL
include model/model.mk
include tb/occ.mk
include tb/bench.mk
include tb/scan.mk
include scripts/checks.mk
include flow/views.mk
include tests/sync_readback/sync_readback.mk
include ci.mk
