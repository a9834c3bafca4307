source flow/load.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics $::env(TIMING_SPEF)
set reports $::env(TIMING_REPORTS)
file mkdir $reports

# LIBRARIES
# One corner a session, as sign-off reads them. With SS and FF in one
# session, the FF view of the RVT simple cells is mapped onto its SS twin,
# which lacks some of its arcs (STA-1111).
read_corner_libraries $corner
read_db $::env(TIMING_DB)
read_spef $parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The port budgets read the clock arrivals before the SDC sets its loads,
# and the timer keeps the nets that it reduced for them. The parasitics are
# read again so that every net sees its load.
read_spef $parasitics

# SLACK
set tag $mode.$corner
set summary [open $reports/$tag.slack.txt w]
foreach {delay kind} {max setup min hold} {
    set line [format "%-7s %-2s %-5s %8s ps %5d endpoints" $mode $corner $kind \
        [sta::format_time [sta::worst_slack_cmd $delay] 1] [sta::endpoint_violation_count $delay]]
    puts $summary $line
    puts $line
    report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $reports/$tag.$kind.txt
}

# Failing hold endpoints with their slack, for the ECO.
set endpoints [open $reports/$tag.hold_endpoints.txt w]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    puts $endpoints "[get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
}
close $endpoints

# SLEW AND CAPACITANCE
# The timer's list of capacitance violators leaves out a pin that its
# report of the worst pin shows (23.17 fF against 23.04 on run 11), so
# both are written and every pin is counted once.
report_check_types -max_slew -violators > $reports/$tag.electrical.txt
report_check_types -max_capacitance -digits 2 >> $reports/$tag.electrical.txt
report_check_types -max_capacitance -violators -digits 2 >> $reports/$tag.electrical.txt
set limits [open $reports/$tag.electrical.txt]
set over {slew {} capacitance {}}
foreach line [split [read $limits] \n] {
    regexp {^max (slew|capacitance)} $line -> section
    if {[regexp {^(\S+) .*\(VIOLATED\)$} $line -> pin]} {
        dict set over $section $pin 1
    }
}
close $limits
foreach check {slew capacitance} {
    puts $summary [format "%-7s %-2s %-11s %5d pins" $mode $corner $check [dict size [dict get $over $check]]]
}
close $summary

# Setup slack of every endpoint up to the bound, where the caller sets one.
if {[info exists ::env(SETUP_BOUND)]} {
    set endpoints [open $reports/$tag.setup_endpoints.txt w]
    foreach path [find_timing_paths -path_delay max -slack_max $::env(SETUP_BOUND) -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        puts $endpoints "[get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
    }
    close $endpoints
}
