source flow/load.tcl
source flow/corners.tcl
set mode $::env(MODE)
read_corner_stage $::env(STAGE_IN)

# TEST MODE CONSTRAINTS
# The mode's own constraints replace the flow's functional view, with the
# tree's real latency and SS and FF together.
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners $::env(STAGE_OUT).before

# HOLD REPAIR
# Paths between domains and from the pulse-count segment that only this
# mode times for hold. Setup of this mode is kept.
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -max_utilization 70
detailed_placement
check_placement -verbose -report_file_name $reports/$::env(STAGE_OUT).check.txt
global_connect

estimate_parasitics -placement
write_stage $::env(STAGE_OUT)
report_corners $::env(STAGE_OUT)
