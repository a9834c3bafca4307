# RELEASE 1.2: CLIP FLAGS
# The ECO starts from release 1.1's final database, which the stages above
# rebuild unchanged. Its RTL, model, bench and case changes are patches that
# are applied to a copy in build/eco_clip/src.
CLIP_ECO := eco/clip_flags
CLIP_DIR := build/eco_clip
CLIP_SRC := $(CLIP_DIR)/src
CLIP_STAMP := $(CLIP_DIR)/stamp
CLIP_FINAL := $(CLIP_DIR)/final
CLIP_PATCHES := $(sort $(wildcard $(CLIP_ECO)/*.patch))
CLIP_THREADS ?= 12

export CLIP_DIR CLIP_SRC

define clip_stamp
	rm -f $(CLIP_STAMP)/$(1).*
	touch $(CLIP_STAMP)/$(1).$(2)
endef

CLIP_SRC_KEY := $(call digest,$(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.mk tb/*/*.sv model/*.py model/*.mk tests/cases/*.hex)) \
    $(CLIP_PATCHES),clip-src)
CLIP_SYNTH_KEY := $(call digest,$(RTL_FILES) $(CLIP_ECO)/rtl.patch flow/synth.tcl,$(LIB_KEY) $(TOP) $(ABC_DELAY_PS))
CLIP_PATCH_KEY := $(call digest,flow/load.tcl $(CLIP_ECO)/netlist_patch.py $(CLIP_ECO)/patch.tcl,$(CLIP_SYNTH_KEY) $(FINAL_KEY))
CLIP_PREREPAIR_KEY := $(call digest,flow/load.tcl flow/corners.tcl flow/signoff_timing.tcl flow/signoff_sta.tcl \
    flow/hold_cells.tcl $(CLIP_ECO)/repair.tcl $(CLIP_ECO)/estimate.tcl $(CLIP_ECO)/near_sta.tcl \
    constraints/func.sdc constraints/shift.sdc constraints/capture.sdc,$(CLIP_PATCH_KEY))
CLIP_ROUTE_KEY := $(call digest,flow/load.tcl $(CLIP_ECO)/route.tcl,$(CLIP_PREREPAIR_KEY))
CLIP_REPAIR_KEY := $(call digest,flow/load.tcl flow/corners.tcl flow/signoff_timing.tcl flow/signoff_sta.tcl \
    flow/hold_cells.tcl flow/extract.tcl $(CLIP_ECO)/repair.tcl $(CLIP_ECO)/estimate.tcl $(CLIP_ECO)/near_sta.tcl \
    $(CLIP_ECO)/route.tcl \
    constraints/func.sdc constraints/shift.sdc constraints/capture.sdc,$(CLIP_ROUTE_KEY))
CLIP_FINAL_KEY := $(call digest,flow/load.tcl flow/corners.tcl flow/timing.tcl flow/signoff_timing.tcl flow/signoff_sta.tcl \
    $(CLIP_ECO)/final.tcl $(CLIP_ECO)/eco_image.py flow/layout_image.py \
    constraints/func.sdc constraints/shift.sdc constraints/capture.sdc,$(CLIP_REPAIR_KEY))

CLIP_RUN = BUILD_DIR=$(CLIP_DIR) BASE_DIR=$(BUILD_DIR) THREADS=$(CLIP_THREADS) \
    $(OPENROAD) -exit -no_init -no_splash -threads $(CLIP_THREADS)

.PHONY: eco-clip-src eco-clip-synth eco-clip-patch eco-clip-prerepair eco-clip-route eco-clip-repair eco-clip eco-clip-signoff

# PATCHED SOURCES
eco-clip-src: $(CLIP_STAMP)/src.$(CLIP_SRC_KEY)
$(CLIP_STAMP)/src.$(CLIP_SRC_KEY):
	rm -rf $(CLIP_SRC)
	mkdir -p $(CLIP_SRC)/tests $(CLIP_STAMP)
	cp -r rtl tb model $(CLIP_SRC)/
	cp -r tests/cases $(CLIP_SRC)/tests/
	for patch in $(CLIP_PATCHES); do patch -p1 -s -d $(CLIP_SRC) < $$patch || exit 1; done
	$(call clip_stamp,src,$(CLIP_SRC_KEY))

# SYNTHESIS OF THE PATCHED RTL
# Release 1.1's script and libraries, so that unchanged registers keep
# their names and the netlist differs only where the RTL does. Its key
# holds the RTL and its patch alone, so that a change of the bench does not
# synthesize again.
eco-clip-synth: $(CLIP_STAMP)/synth.$(CLIP_SYNTH_KEY)
$(CLIP_STAMP)/synth.$(CLIP_SYNTH_KEY): | $(CLIP_STAMP)/src.$(CLIP_SRC_KEY) $(STAMP)/lib.$(LIB_KEY)
	rm -rf $(CLIP_DIR)/lib
	mkdir -p $(CLIP_DIR)/logs
	cp -r $(BUILD_DIR)/lib $(CLIP_DIR)/lib
	BUILD_DIR=$(CLIP_DIR) RTL_FILES="$$(ls $(CLIP_SRC)/rtl/*.sv | sort)" \
	    $(YOSYS) -q -l $(CLIP_DIR)/logs/synth.log -c flow/synth.tcl
	$(call clip_stamp,synth,$(CLIP_SYNTH_KEY))

# NETLIST PATCH, PLACEMENT, CLOCK AND SCAN
# The fan-in cones of the registers whose next state changed are copied
# from the patched netlist, and the gates left without loads are removed.
eco-clip-patch: $(CLIP_STAMP)/patch.$(CLIP_PATCH_KEY)
$(CLIP_STAMP)/patch.$(CLIP_PATCH_KEY): $(CLIP_STAMP)/synth.$(CLIP_SYNTH_KEY) $(STAMP)/final.$(FINAL_KEY)
	mkdir -p $(CLIP_DIR)/patch $(CLIP_DIR)/reports
	$(PYTHON_EXE) $(CLIP_ECO)/netlist_patch.py --old $(FINAL_DIR)/$(TOP).v --new $(CLIP_DIR)/synth.v \
	    --liberty '$(CLIP_DIR)/lib/*.lib' --json $(CLIP_DIR)/patch/patch.json --tcl $(CLIP_DIR)/patch/patch.tcl \
	    > $(CLIP_DIR)/logs/netlist_patch.log 2>&1 || { tail -20 $(CLIP_DIR)/logs/netlist_patch.log; exit 1; }
	tail -12 $(CLIP_DIR)/logs/netlist_patch.log
	$(CLIP_RUN) -log $(CLIP_DIR)/logs/patch.log $(CLIP_ECO)/patch.tcl
	$(call clip_stamp,patch,$(CLIP_PATCH_KEY))

# REPAIR BEFORE THE ROUTE
# Slew and hold at the ECO's pins on the global router's estimate, so that
# the route takes the repair cells with the rest.
eco-clip-prerepair: $(CLIP_STAMP)/prerepair.$(CLIP_PREREPAIR_KEY)
$(CLIP_STAMP)/prerepair.$(CLIP_PREREPAIR_KEY): $(CLIP_STAMP)/patch.$(CLIP_PATCH_KEY)
	REPAIR_IN=patched REPAIR_OUT=prerepaired REPAIR_PARASITICS=estimated \
	    $(CLIP_RUN) -log $(CLIP_DIR)/logs/prerepair.log $(CLIP_ECO)/repair.tcl
	$(call clip_stamp,prerepair,$(CLIP_PREREPAIR_KEY))

# ROUTE OF THE CHANGED NETS
eco-clip-route: $(CLIP_STAMP)/route.$(CLIP_ROUTE_KEY)
$(CLIP_STAMP)/route.$(CLIP_ROUTE_KEY): $(CLIP_STAMP)/prerepair.$(CLIP_PREREPAIR_KEY)
	STAGE_IN=prerepaired STAGE_OUT=routed $(CLIP_RUN) -log $(CLIP_DIR)/logs/route.log $(CLIP_ECO)/route.tcl
	$(call clip_stamp,route,$(CLIP_ROUTE_KEY))

# REPAIR ON THE ROUTED PARASITICS
# Every pin in every mode and corner; the route after it skips the router
# when the repair added nothing.
eco-clip-repair: $(CLIP_STAMP)/repair.$(CLIP_REPAIR_KEY)
$(CLIP_STAMP)/repair.$(CLIP_REPAIR_KEY): $(CLIP_STAMP)/route.$(CLIP_ROUTE_KEY)
	REPAIR_IN=routed REPAIR_OUT=repaired REPAIR_PARASITICS=extracted \
	    $(CLIP_RUN) -log $(CLIP_DIR)/logs/repair.log $(CLIP_ECO)/repair.tcl
	STAGE_IN=repaired STAGE_OUT=eco $(CLIP_RUN) -log $(CLIP_DIR)/logs/route_repair.log $(CLIP_ECO)/route.tcl
	$(call clip_stamp,repair,$(CLIP_REPAIR_KEY))

# FILL, VIEWS AND GDS
eco-clip: $(CLIP_STAMP)/final.$(CLIP_FINAL_KEY)
$(CLIP_STAMP)/final.$(CLIP_FINAL_KEY): $(CLIP_STAMP)/repair.$(CLIP_REPAIR_KEY)
	$(CLIP_RUN) -log $(CLIP_DIR)/logs/final.log $(CLIP_ECO)/final.tcl
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(CLIP_FINAL)/klayout.lyt --lef-files $(TECH_LEFS) --reference-dir $(CLIP_FINAL)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(CLIP_FINAL)/$(TOP).def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(CLIP_FINAL)/$(TOP).gds \
	    -rd tech_file=$(CLIP_FINAL)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(CLIP_DIR)/logs/gds.log 2>&1 || { tail -20 $(CLIP_DIR)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) flow/layout_image.py $(CLIP_FINAL)/$(TOP).def $(CLIP_DIR)/reports/final.png
	$(PYTHON_EXE) $(CLIP_ECO)/eco_image.py $(CLIP_FINAL)/$(TOP).def $(CLIP_DIR)/patch/changes.txt \
	    $(CLIP_DIR)/reports/eco.png
	$(call clip_stamp,final,$(CLIP_FINAL_KEY))

# HAND-OFF VIEWS OF THE ECO
# Release 1.1's view targets, run on the ECO's build folder. Its final stamp
# stands for the one those targets name.
.PHONY: eco-clip-views eco-clip-integration-doc
CLIP_RUN_NAME ?= $(CLIP_DIR) at $(shell git rev-parse --short HEAD)
eco-clip-views: $(CLIP_STAMP)/final.$(CLIP_FINAL_KEY)
	$(MAKE) --no-print-directory -j 3 views BUILD_DIR=$(CLIP_DIR) -o $(CLIP_STAMP)/final.$(FINAL_KEY) \
	    RUN="$(CLIP_RUN_NAME)"

eco-clip-integration-doc:
	$(MAKE) --no-print-directory integration-doc BUILD_DIR=$(CLIP_DIR) RUN="$(CLIP_RUN_NAME)"

# SIGN-OFF OF THE ECO
# The configuration includes the same limits and compares the result with
# release 1.1's final database. The own checks then run on the ECO's
# netlist, database and patched RTL.
CLIP_CHECKS = SCAN_DIR=$(CLIP_DIR)/scan_sim NETLIST=$(CLIP_FINAL)/$(TOP).v SCAN_STITCH=$(CLIP_DIR)/reports/stitch.txt \
    DB=$(CLIP_FINAL)/$(TOP).odb CLOCK_CHECKS_DIR=$(CLIP_DIR)/clock_checks \
    OCC_DIR=$(CLIP_DIR)/occ OCC_RTL="$(addprefix $(CLIP_SRC)/,$(OCC_RTL))" \
    FOURSTATE_DIR=$(CLIP_DIR)/fourstate FOURSTATE_FILES="$(CLIP_SRC)/tb/fourstate_tb.sv $(OCC_CELLS) \
    $(sort $(wildcard $(CLIP_SRC)/rtl/*.sv)) $(wildcard tb/macros/*.sv)"
CLIP_OWN_CHECKS := scan-sim clock-checks occ-sim fourstate-sim
eco-clip-signoff: $(CLIP_STAMP)/final.$(CLIP_FINAL_KEY)
	status=0; \
	signoff run signoff/midge_dpd_clip.toml $(RECORD) --out build/signoff/midge_dpd_clip || status=1; \
	for check in $(CLIP_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(CLIP_CHECKS); then echo "own check $$check (clip_flags): pass"; \
	    elif grep -q "^clip-$$check[[:space:]]" signoff/pending 2>/dev/null; then \
	        echo "own check $$check (clip_flags): open (pending)"; \
	    else echo "own check $$check (clip_flags): FAIL"; status=1; fi; \
	done; \
	exit $$status
