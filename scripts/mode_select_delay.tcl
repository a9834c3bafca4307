source flow/load.tcl
read_corner_libraries $::env(CORNER)
read_db $::env(DB)
read_spef $::env(SPEF)

# PIN TO MUX OUTPUT
# Case analysis holds test_mode in every mode, and with it the selects that
# test_se reaches, so no mode times their way through the controllers'
# clock-mux selects. Tester rule 1 keeps
# clk_shift still for 2 ns around each change, which these delays must
# stay well inside. The fab mux selects on test_mode alone.
create_clock -name pins -period 10000
set_input_delay 0 -clock pins [get_ports {test_mode test_se}]
set outputs [get_pins u_occ_*.u_mux.u_mux/Y]
if {[llength $outputs] != 3} {
    error "expected 3 controller muxes, found [llength $outputs]"
}
set limit [expr {[info exists ::env(MODE_SELECT_LIMIT)] ? $::env(MODE_SELECT_LIMIT) : 2000}]
set_max_delay $limit -from [get_ports {test_mode test_se}] -to $outputs
foreach port {test_mode test_se} {
    report_checks -from [get_ports $port] -to $outputs -path_delay max -group_path_count 3 \
        -endpoint_path_count 1 -format end -digits 1
}
set slack ""
foreach path [find_timing_paths -from [get_ports {test_mode test_se}] -to $outputs -path_delay max \
                  -group_path_count 6 -endpoint_path_count 2] {
    set path_slack [get_property $path slack]
    if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
    }
}
if {$slack eq ""} {
    error "no timed path from test_mode or test_se to a controller mux"
}
puts [format "mode-select delay: worst slack %.1f ps against %s ps" $slack $limit]
if {$slack < 0} {
    error "mode-select delay over $limit ps"
}
