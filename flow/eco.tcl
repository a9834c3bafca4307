source flow/load.tcl
source flow/corners.tcl
source flow/signoff_timing.tcl
source flow/hold_cells.tcl
read_corner_stage route
report_step read
set block [ord::get_db_block]
set eco $build/eco
file mkdir $eco
file delete $eco/placed.odb

# PARASITICS OF THE ROUTED BLOCK
# Extraction orders every net's wires anew: paths run on through their vias
# and the router's patches are lost. The wires held further down would come
# back in that form (run 18: 14,517 M2 min-area and 6,072 corner-spacing
# markers at sign-off, and six M2 pieces lost from the GDS), so extraction
# runs in a session of its own and this one keeps the routed wires.
exec env EXTRACT_STAGE=route EXTRACT_SPEF=$eco/route.spef \
    openroad -exit -no_init -no_splash -threads $::env(THREADS) flow/extract.tcl > $build/logs/eco_extract.log 2>@1
report_step extraction

# TIMING BEFORE THE ECO
set ::env(SETUP_BOUND) 400.0
time_modes $build/route.odb $eco/route.spef $reports/eco_before
unset ::env(SETUP_BOUND)
report_step timing_before

# FUNCTIONAL MODE
# Repair sees the functional constraints as sign-off reads them, with test
# mode held low. The shift and capture endpoints are taken from
# their own sessions further down.
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
foreach corner {ss ff} {
    read_spef -corner $corner $eco/route.spef
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The SDC's loads come after the clock arrivals that its port budgets read,
# so the parasitics are read again to reach every net.
foreach corner {ss ff} {
    read_spef -corner $corner $eco/route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Global routing is loaded so that repair estimates new nets on routes
# like those that will be built.
remove_fillers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental
report_step global_route_start

# SLEW, CAPACITANCE AND SETUP
# Buffer removal, cloning and pin swaps are left out, because each of
# them changes a net whose driver and loads all stay as they were, and such
# a net would keep its old wires.
# Repair takes the kit's cell list without the sub-unit and delay cells: left
# to choose, it put HB1 delay cells on 40 to 80 um wires, which the routed
# block timed at 414 ps slew and -50.1 ps setup (first ECO on run 14).
# The scan enable is constant in func, and repair leaves a constant net
# alone, so the scan-enable tree is repaired with test mode's case analysis
# lifted.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
report_step repair_design

# SLEW ON ROUTED WIRES
# repair_design judges a net by its own wire estimate and leaves a load that
# the routed wire makes too slow (run 18: 12 far loads of one 71-load net at
# FF, up to 324.6 ps against 320). The slow loads of each such net get a
# buffer of their own, at their centre.
report_check_types -max_slew -violators > $reports/eco_slew.electrical.txt
set slow {}
set section ""
set list [open $reports/eco_slew.electrical.txt]
foreach line [split [read $list] \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {$section ne "slew" || ![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
        puts "eco: slew at $name is not a load pin, left to the timing after the ECO"
        continue
    }
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
}
close $list
set count 0
dict for {net pins} $slow {
    set name eco_slew_[incr count]
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] px py
        incr x $px
        incr y $py
    }
    set buffer [$block findInst [get_full_name [lindex [get_cells $name*] end]]]
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    puts "eco: $net, [llength $pins] slow loads on [$buffer getName]"
}
report_step slew_loads
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70 \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_step repair_setup

# FUNCTIONAL HOLD
# Hold repair and the delay cells below take HB4 cells.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_utilization 70
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_func.electrical.txt
report_step repair_hold

# SHIFT AND CAPTURE HOLD
# This timer holds one mode a session (scenes of several modes share their
# case analysis), so the hold misses of shift and capture come from their
# own sessions above. Each failing endpoint gets delay cells with 10 ps to
# spare, where its SS setup in func and capture has room for them.
set misses {}
foreach mode {shift capture} {
    foreach corner {SS FF TT} {
        set list [open $reports/eco_before/$mode.$corner.hold_endpoints.txt]
        foreach {pin slack} [read $list] {
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                dict set misses $pin $slack
            }
        }
        close $list
    }
}
set room {}
foreach mode {func capture} {
    set list [open $reports/eco_before/$mode.SS.setup_endpoints.txt]
    foreach {pin slack} [read $list] {
        if {![dict exists $room $pin] || $slack < [dict get $room $pin]} {
            dict set room $pin $slack
        }
    }
    close $list
}
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
set left [add_guarded_hold_cells $misses 10.0 $room 400.0 eco_hold]
puts "eco: [llength $left] shift and capture hold endpoints left to the repair after the route"
report_step delay_cells

# The delay cells also lengthen paths that func times.
set_dont_use [get_lib_cells {HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70 \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/eco.check.txt
global_connect
report_step detailed_placement

# ROUTING
# Every net on a new or resized cell loses its wires and is routed again
# globally.
set rerouted {}
foreach inst $changed {
    puts "eco: [$inst getName] [[$inst getMaster] getName]"
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells added or resized, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
report_step global_route_end

# Global-route parasitics, for the log only: on run 15 they read +86.0 ps
# setup and -26.5 ps hold against sign-off's +15.7 and +4.8, so they
# predict nothing about the routed block.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators > $reports/eco_global_route.electrical.txt
report_step global_route_timing
write_db $eco/placed.odb
