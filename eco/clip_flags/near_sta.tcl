source flow/load.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics [split $::env(TIMING_SPEF) ,]
set reports $::env(TIMING_REPORTS)
set hold_margin $::env(HOLD_MARGIN)
set slew_limit $::env(SLEW_LIMIT)

read_corner_libraries $corner
read_db $::env(TIMING_DB)
foreach file $parasitics {
    read_spef $file
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
foreach file $parasitics {
    read_spef $file
}

# Hold endpoints within the margin, with their slack.
set tag $mode.$corner
set endpoints [open $reports/$tag.hold_endpoints.txt w]
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    puts $endpoints "[get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
}
close $endpoints

# Pins over the lowered slew limit.
set_max_transition $slew_limit [current_design]
report_check_types -max_slew -violators > $reports/$tag.electrical.txt
