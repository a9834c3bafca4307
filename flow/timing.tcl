# PARASITIC ESTIMATES
source $platform/setRC.tcl

# ROUTING LAYERS
# Signals stay on M2 to M7 (M1 only for pin access) and clocks on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# CONSTRAINTS
# The flow times the functional mode. Test mode is then under case
# analysis, which holds the scan enable and the controllers' select pins,
# and the shift and capture modes are read by sign-off from their own files.
read_sdc constraints/func.sdc

# Test mode is left free in the flow, and with it the scan enable, so that
# repair buffers their trees across the block and fixes the shift paths.
# Sign-off's modes hold test mode by case analysis.
unset_case_analysis [get_ports test_mode]

# With test mode free, test_se reaches the controllers' mux selects, and its
# func delay and bound would time it into every clock tree as data (run 31's
# placement cloned the clk_trn mux). The flow drops them, so that no path
# starts at test_se, as before it was free in func.
unset_input_delay -clock clk_shift [get_ports test_se]
unset_path_exceptions -setup -from [get_ports test_se]
unset_path_exceptions -hold -from [get_ports test_se]

# Writes the worst slack per clock and the worst paths of a stage.
proc report_stage {stage} {
    global reports
    set report [open $reports/$stage.timing.txt w]
    foreach group [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $report [format "worst setup slack %-12s %s" $group $slack]
        puts [format "%s: worst setup slack %-12s %s" $stage $group $slack]
    }
    set paths [find_timing_paths -path_delay max -path_group [list {path delay}] -group_path_count 1]
    if {[llength $paths]} {
        puts $report [format "worst setup slack %-12s %.1f" "crossings" [get_property [lindex $paths 0] slack]]
    }
    puts $report [format "total negative slack %s" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
    puts $report [format "worst hold slack %s" [sta::format_time [sta::worst_slack_cmd min] 1]]
    close $report
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/$stage.paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
}
