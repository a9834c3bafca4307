source flow/load.tcl
source flow/corners.tcl
read_corner_stage cts_shift
set ::clock_tree_built 1
source flow/timing.tcl
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, then hold at both corners. The register files' inputs need
# about 50 ps of hold, so their buffers sit in the channel left in front
# of each pin edge.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/cts_func.check.txt
global_connect

estimate_parasitics -placement
write_stage cts_func
report_stage cts_func
report_corners cts_func
report_clock_skew -digits 1 > $reports/cts_func.skew.txt
