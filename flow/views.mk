# HAND-OFF VIEWS
# GDS, abstract LEF, netlist and SPEF come from the final stage, the
# timing models from one session per corner, and the constraints are the
# committed ones.
views: $(STAMP)/final.$(FINAL_KEY)
	for corner in SS FF; do \
	    CORNER=$$corner $(OPENROAD_RUN) -log $(LOG)/views.$$corner.log flow/views.tcl || exit 1; \
	done
	mkdir -p $(FINAL_DIR)/constraints
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(FINAL_DIR)/constraints/
	ls -l $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef \
	    $(FINAL_DIR)/$(TOP)_ss.lib $(FINAL_DIR)/$(TOP)_ff.lib
