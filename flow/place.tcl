source flow/load.tcl
read_stage global_place
source flow/timing.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 10 -cap_margin 10

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/place.check.txt

# New buffers and tie cells join the supply nets.
global_connect

estimate_parasitics -placement
write_stage place
write_def $build/place.def
report_stage place
report_design_area > $reports/place.area.txt
