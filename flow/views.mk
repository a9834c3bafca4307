# HAND-OFF VIEWS
# GDS, abstract LEF, netlist and SPEF are copied from the final stage. Each
# mode and corner then gets its own constraints with the measured clock
# arrival written out, a timing model for func and capture, and a read-back
# in OpenSTA. The cases are independent, so make -j runs them side by side.
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(BUILD_DIR)/views_work
VIEWS_THREADS ?= 2
RUN ?= $(BUILD_DIR) at $(shell git rev-parse --short HEAD)
VIEW_CASES := func_ss func_ff shift_ss shift_ff capture_ss capture_ff
MODEL_MODES := func capture

VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) RUN="$(RUN)" THREADS=$(VIEWS_THREADS)
VIEWS_OPENROAD = $(VIEWS_ENV) $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS)
case_mode = $(word 1,$(subst _, ,$(1)))
case_corner = $(subst ss,SS,$(subst ff,FF,$(word 2,$(subst _, ,$(1)))))

# Read-back of one case: $(1) mode, $(2) corner, $(3) views, $(4) report folder
CHECK_VIEWS_STA = MODE=$(1) CORNER=$(2) VIEWS_DIR=$(3) VIEWS_WORK=$(VIEWS_WORK) OUT=$(4) LIB_DIR=$(BUILD_DIR)/lib \
    sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/check_views.tcl
CHECK_VIEWS_LAYOUT = $(PYTHON_EXE) scripts/check_views.py $(1) --def $(FINAL_DIR)/$(TOP).def

.PHONY: views views-copy $(addprefix views-,$(VIEW_CASES)) test-views integration-doc

views-copy: $(STAMP)/final.$(FINAL_KEY)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef $(VIEWS_DIR)/

$(addprefix views-,$(VIEW_CASES)): views-%: views-copy
	MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/$*.sdc.log \
	    flow/handoff_sdc.tcl > /dev/null || { tail -5 $(VIEWS_WORK)/$*.sdc.log; exit 1; }
	$(if $(filter $(call case_mode,$*),$(MODEL_MODES)),MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) \
	    $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/$*.lib.log flow/views.tcl > /dev/null \
	    || { tail -5 $(VIEWS_WORK)/$*.lib.log; exit 1; })
	$(call CHECK_VIEWS_STA,$(call case_mode,$*),$(call case_corner,$*),$(VIEWS_DIR),$(VIEWS_WORK)) \
	    > $(VIEWS_WORK)/$*.check.log 2>&1 || { cat $(VIEWS_WORK)/check_views.$*.txt; exit 1; }
	cat $(VIEWS_WORK)/check_views.$*.txt

views: $(addprefix views-,$(VIEW_CASES))
	$(call CHECK_VIEWS_LAYOUT,$(VIEWS_DIR)) > $(VIEWS_WORK)/check_views.layout.txt 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/check_views.layout.txt; exit $$status
	$(PYTHON_EXE) scripts/integration_tables.py $(VIEWS_WORK) --run "$(RUN)" > $(VIEWS_DIR)/integration_tables.rst
	ls -l $(VIEWS_DIR)

# The integration notes take the tables of the run that was signed off.
integration-doc:
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD_DIR)/spares.odb $(BUILD_DIR)/global_place.odb \
	    > $(BUILD_DIR)/reports/check_floorplan.txt 2>&1 || { cat $(BUILD_DIR)/reports/check_floorplan.txt; exit 1; }
	$(PYTHON_EXE) scripts/integration_tables.py $(VIEWS_WORK) --run "$(RUN)" --doc doc/integration.rst \
	    --spares $(BUILD_DIR)/reports/spares.txt $(BUILD_DIR)/reports/check_floorplan.txt

# PLANTED FAULTS
# A copy of the views loses its SPEF, gets an empty timing model, a LEF
# without one pin and with another on the wrong edge, a GDS of the wrong
# size and constraints without the east outputs. The read-back must fail
# on it and name each fault.
BAD_VIEWS_DIR := $(BUILD_DIR)/bad_views
test-views:
	test -s $(VIEWS_WORK)/func_ss.committed_slack.tsv || { echo "no views in $(VIEWS_DIR): run make views first"; exit 1; }
	rm -rf $(BAD_VIEWS_DIR)
	mkdir -p $(BAD_VIEWS_DIR)
	$(PYTHON_EXE) tests/cases/views/damage.py $(VIEWS_DIR) $(BAD_VIEWS_DIR) > $(BAD_VIEWS_DIR)/damage.txt
	if $(call CHECK_VIEWS_LAYOUT,$(BAD_VIEWS_DIR)) > $(BAD_VIEWS_DIR)/layout.txt 2>&1; then \
	    echo "check_views.py passed damaged views"; exit 1; fi
	if $(call CHECK_VIEWS_STA,func,SS,$(BAD_VIEWS_DIR),$(BAD_VIEWS_DIR)) > $(BAD_VIEWS_DIR)/func_ss.log 2>&1; then \
	    echo "check_views.tcl passed damaged views"; exit 1; fi
	grep -q "^FAIL spef: .*midge_dpd.spef is missing" $(BAD_VIEWS_DIR)/check_views.func_ss.txt \
	    || { echo "check_views missed: missing SPEF"; exit 1; }
	grep -q "^FAIL liberty: .*midge_dpd_func_ss.lib is empty" $(BAD_VIEWS_DIR)/check_views.func_ss.txt \
	    || { echo "check_views missed: empty Liberty"; exit 1; }
	grep -q "^FAIL sdc: check_setup .*m_axis" $(BAD_VIEWS_DIR)/check_views.func_ss.txt \
	    || { echo "check_views missed: unconstrained outputs"; exit 1; }
	grep -F "FAIL lef pins: " $(BAD_VIEWS_DIR)/layout.txt | grep -Fq "missing $$(sed -n 's/^dropped pin //p' $(BAD_VIEWS_DIR)/damage.txt)" \
	    || { echo "check_views missed: dropped LEF pin"; exit 1; }
	grep -F "FAIL lef pin edges: " $(BAD_VIEWS_DIR)/layout.txt | grep -Fq "$$(sed -n 's/^moved pin //p' $(BAD_VIEWS_DIR)/damage.txt) on the" \
	    || { echo "check_views missed: LEF pin on the wrong edge"; exit 1; }
	grep -q "^FAIL gds size: " $(BAD_VIEWS_DIR)/layout.txt || { echo "check_views missed: GDS of the wrong size"; exit 1; }
	echo "check_views caught every planted fault"
