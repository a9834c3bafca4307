source flow/load.tcl
source flow/corners.tcl
source flow/signoff_timing.tcl
read_corner_stage eco

# LEAKAGE RECOVERY
# Logic cells with setup slack to spare at SS take the next higher threshold
# voltage: SLVT to LVT, LVT to RVT. The three flavours of a cell differ only
# in their implant layers, so no pin or wire moves and the route stands.
# Flops, macros and the clock network keep theirs, and so does a cell with
# a pin, or a driver of its nets, under the hold margin at either corner, or
# a driver of its inputs under the setup margin of the worst paths, whose
# delay the new pin capacitance would move.
# Cells are taken in order of slack, each judged again after the swaps
# before it. Timing is that of the ECO's extraction, as the ECO reads it.
# The session's worst slack after many swaps is not to be trusted (a probe
# read -381 ps where a fresh session read +15.1), so the final stage and
# sign-off judge the result in sessions of their own.
set setup_margin 60
set hold_margin 10
set driver_margin 30
set ::clock_tree_built 1
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco/eco.spef
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco/eco.spef
}

proc higher_vt {master} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem tag]} {
        return $stem[dict get {SL L L R} $tag]
    }
    return ""
}

proc setup_slack {inst} {
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

proc near_worst {inst} {
    global hold_margin driver_margin
    set pins [get_pins -of_objects $inst]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction==output"]
    foreach pin [concat $pins $drivers] {
        if {[get_property $pin slack_min] < $hold_margin} {
            return 1
        }
    }
    foreach pin $drivers {
        if {[get_property $pin slack_max] < $driver_margin} {
            return 1
        }
    }
    return 0
}

set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[higher_vt $master] eq "" || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|TAPCELL|DECAP)} $master]} continue
    if {[llength [get_pins -of_objects $inst -filter "direction==output"]] == 0} continue
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
        if {[llength [get_property $pin clocks]]} {
            set clocked 1
        }
    }
    if {$clocked} continue
    set slack [setup_slack $inst]
    if {$slack > $setup_margin} {
        lappend candidates [list $inst $slack]
    }
}
puts "recovery: [llength $candidates] logic cells over $setup_margin ps of setup slack"

set swapped {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $candidate 0]
    if {[setup_slack $inst] <= $setup_margin || [near_worst $inst]} continue
    set master [get_property $inst ref_name]
    replace_cell $inst [lindex [get_lib_cells */[higher_vt $master]] 0]
    lappend swapped [list $inst $master]
}
puts "recovery: [llength $swapped] cells to a higher threshold voltage"

set count [open $reports/recover.txt w]
foreach entry $swapped {
    lassign $entry inst master
    puts $count "[get_full_name $inst] $master [get_property $inst ref_name]"
}
close $count
write_stage recover
