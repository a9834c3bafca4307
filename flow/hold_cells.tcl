# Delay cells go in front of each endpoint pin until their fast-corner delay
# covers the miss and the margin, at most four to a pin. A cell at the pin
# itself lengthens no other path, while hold repair on a shared driver net
# can slow the functional paths of its other loads.
proc add_hold_cells {misses margin prefix} {
    set count 0
    dict for {pin slack} $misses {
        set added 0.0
        set chain 0
        while {$added < $margin - $slack && $chain < 4} {
            incr chain
            set name ${prefix}_[incr count]
            insert_buffer -load_pins [get_pins $pin] -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name $name
            set buffer [get_full_name [lindex [get_cells $name*] end]]
            set edge [get_timing_edges -from [get_pins $buffer/A] -to [get_pins $buffer/Y]]
            set added [expr {$added + min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
        }
        puts [format "%s: %s %.1f ps, %d delay cells, %.1f ps added at FF" $prefix $pin $slack $chain $added]
    }
    puts "$prefix: [dict size $misses] hold endpoints, $count delay cells"
    return $count
}

# Hold misses within the margin at the session's corners, worst slack per
# endpoint pin. Output ports are left to repair_timing.
proc hold_misses {margin} {
    set misses {}
    foreach corner {ss ff} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![llength [get_pins -quiet $pin]]} {
                continue
            }
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                dict set misses $pin $slack
            }
        }
    }
    return $misses
}

# As add_hold_cells, but a delay cell goes in only where the pin's SS setup
# slack (room, or the bound where the pin has more) keeps 1.1 times the SS
# delay of the cells so far and of the next one, and 5 ps. The factor covers
# sign-off's slow-corner derate and the new wire. Where an HB4 (about 73 ps
# at SS) does not fit, the smaller HB1 and then BUFx2 are tried, each taken
# at a first estimate of its SS delay and then at its measured one. Returns
# the endpoints left under the margin: pin, slack, FF delay added and setup
# room.
proc add_guarded_hold_cells {misses margin room bound prefix} {
    set estimates {HB4xp67_ASAP7_75t_R 73.0 HB1xp67_ASAP7_75t_R 40.0 BUFx2_ASAP7_75t_R 20.0}
    set count 0
    set left {}
    dict for {pin slack} $misses {
        if {![llength [get_pins -quiet $pin]]} {
            puts "$prefix: $pin is a port, left to sign-off"
            continue
        }
        set setup [expr {[dict exists $room $pin] ? [dict get $room $pin] : $bound}]
        set added 0.0
        set added_ss 0.0
        set chain 0
        set cells {}
        while {$added < $margin - $slack && $chain < 4} {
            set cell ""
            foreach {master estimate} $estimates {
                if {1.1 * ($added_ss + $estimate) + 5.0 <= $setup} {
                    set cell $master
                    break
                }
            }
            if {$cell eq ""} {
                break
            }
            incr chain
            set name ${prefix}_[incr count]
            insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name $name
            set buffer [get_full_name [lindex [get_cells $name*] end]]
            set edge [get_timing_edges -from [get_pins $buffer/A] -to [get_pins $buffer/Y]]
            set added [expr {$added + min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
            set delay_ss [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
            set added_ss [expr {$added_ss + $delay_ss}]
            dict set estimates $cell $delay_ss
            lappend cells [regsub {_ASAP7_75t_R$} $cell {}]
        }
        puts [format "%s: %s %.1f ps, %s, %.1f ps added at FF, %.1f at SS, setup room %.1f ps" \
            $prefix $pin $slack [expr {[llength $cells] ? [join $cells " "] : "no cell"}] $added $added_ss $setup]
        if {$added < $margin - $slack} {
            lappend left [list $pin $slack $added $setup]
        }
    }
    puts "$prefix: [dict size $misses] hold endpoints, $count delay cells"
    return $left
}
