source flow/load.tcl
source flow/corners.tcl
source flow/signoff_timing.tcl
source flow/hold_cells.tcl
# Hold endpoints and slews within margins, one mode and corner a session.
proc near_modes {database parasitics reports hold_margin slew_limit} {
    file mkdir $reports
    set failed {}
    foreach corner {SS FF TT} {
        set sessions {}
        foreach mode {func shift capture} {
            dict set sessions $mode.$corner [open "|env MODE=$mode CORNER=$corner TIMING_DB=$database \
                TIMING_SPEF=[join $parasitics ,] TIMING_REPORTS=$reports HOLD_MARGIN=$hold_margin SLEW_LIMIT=$slew_limit \
                openroad -exit -no_init -no_splash -threads $::env(THREADS) eco/clip_flags/near_sta.tcl \
                > $reports/$mode.$corner.log 2>@1" w]
        }
        dict for {tag session} $sessions {
            if {[catch {close $session}]} {
                lappend failed $tag
            }
        }
    }
    if {[llength $failed]} {
        error "timing failed in $failed, see $reports"
    }
}

set stage_in $::env(REPAIR_IN)
set stage_out $::env(REPAIR_OUT)
read_corner_stage $stage_in
report_step read
set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

# Release 1.1's cells keep their masters and places, so repair is by
# inserted cells alone: repair_design and repair_timing size cells, and a
# do-not-touch base cell stops their buffering (RSZ-3006 on a base flop's
# data pin, run 26).
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental
report_step global_route_start

# PARASITICS
# In sessions of their own, so that this one keeps the router's wires as
# they were written. Before the route, the changed nets have only guides:
# they take the global router's estimate, read after the extraction of the
# nets that kept their wires.
set parasitics [list $build/$stage_in.spef]
exec env EXTRACT_STAGE=$stage_in EXTRACT_SPEF=$build/$stage_in.spef \
    openroad -exit -no_init -no_splash -threads $::env(THREADS) flow/extract.tcl > $build/logs/${stage_out}_extract.log 2>@1
if {$::env(REPAIR_PARASITICS) eq "estimated"} {
    exec env ESTIMATE_STAGE=$stage_in ESTIMATE_SPEF=$build/${stage_in}_estimate.spef \
        openroad -exit -no_init -no_splash -threads $::env(THREADS) eco/clip_flags/estimate.tcl \
        > $build/logs/${stage_out}_estimate.log 2>@1
    lappend parasitics $build/${stage_in}_estimate.spef
}
report_step parasitics

# TIMING BEFORE REPAIR
# After the route, every pin is taken at the limits, as sign-off times
# them. On the estimate, the repair takes only pins of new cells or on
# changed nets, since release 1.1's nets keep their routed timing, and it
# takes them with margins: hold endpoints within 10 ps, and slews over 85%
# of the 320 ps limit, since the estimate on run 26's patch came out up to 13%
# below the slews after its route.
if {$::env(REPAIR_PARASITICS) eq "estimated"} {
    set changed_nets {}
    set changed_cells {}
    set list [open $build/patch/changes.txt]
    foreach {kind name} [string map {\\ {}} [read $list]] {
        dict set changed_${kind}s $name 1
    }
    close $list
    near_modes $build/$stage_in.odb $parasitics $reports/${stage_out}_before 10.0 272.0
} else {
    time_modes $build/$stage_in.odb $build/$stage_in.spef $reports/${stage_out}_before
}
report_step timing_before

proc repair_pin {pin} {
    if {$::env(REPAIR_PARASITICS) ne "estimated"} {
        return 1
    }
    if {![llength $pin]} {
        return 0
    }
    return [expr {[dict exists $::changed_cells [get_full_name [get_cells -of_objects $pin]]]
                  || [dict exists $::changed_nets [get_full_name [get_nets -of_objects $pin]]]}]
}

# FUNCTIONAL MODE
foreach corner {ss ff} {
    foreach file $parasitics {
        read_spef -corner $corner $file
    }
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    foreach file $parasitics {
        read_spef -corner $corner $file
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW
# The slow loads of each net over the limit at SS get a buffer of their
# own, at their centre, as in release 1.1's ECO.
set slow {}
set section ""
set list [open $reports/${stage_out}_before/func.SS.electrical.txt]
foreach line [split [read $list] \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {$section ne "slew" || ![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
        puts "eco: slew at $name is not a load pin"
        continue
    }
    if {![repair_pin $pin]} {
        puts "eco: slew at $name is on release 1.1's logic"
        continue
    }
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
}
close $list
# Before the route, a net that a release 1.1 cell drives gives the buffer
# the loads of the new cells alone, so that its own loads keep the load
# they had.
if {$::env(REPAIR_PARASITICS) eq "estimated"} {
    set groups {}
    dict for {net pins} $slow {
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
        if {[llength $driver] && ![dict exists $changed_cells [get_full_name [get_cells -of_objects $driver]]]} {
            set pins {}
            foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
                if {[dict exists $changed_cells [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend pins $pin
                }
            }
        }
        dict set groups $net $pins
    }
    set slow $groups
}
# The timer gives names without the escapes that the database keeps on
# brackets.
proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

set count 0
dict for {net pins} $slow {
    set name eco_clip_slew_[incr count]
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[db_inst [get_full_name [get_cells -of_objects $pin]]] getLocation] px py
        incr x $px
        incr y $py
    }
    set buffer [db_inst [get_full_name [lindex [get_cells $name*] end]]]
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    puts "eco: $net, [llength $pins] slow loads on [$buffer getName]"
}
report_step slew_loads

# HOLD IN EVERY MODE
# The misses of each mode come from its own sessions above, and each such
# endpoint gets delay cells at its pin.
set misses {}
foreach mode {func shift capture} {
    foreach corner {SS FF TT} {
        set list [open $reports/${stage_out}_before/$mode.$corner.hold_endpoints.txt]
        foreach {pin slack} [read $list] {
            if {![repair_pin [get_pins -quiet $pin]]} {
                puts "eco: hold at $pin is on release 1.1's logic"
                continue
            }
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                dict set misses $pin $slack
            }
        }
        close $list
    }
}
add_hold_cells $misses 10.0 eco_clip_hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_step repair_hold

# PLACEMENT OF THE REPAIR CELLS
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
check_placement -verbose -report_file_name $reports/$stage_out.check.txt
global_connect

# ROUTES OF THE REPAIRED NETS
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
global_route -end_incremental -congestion_report_file $reports/$stage_out.congestion.rpt
set file [open $build/patch/${stage_out}_changes.txt w]
foreach inst $changed {
    puts $file "cell [$inst getName]"
}
foreach name [dict keys $rerouted] {
    puts $file "net $name"
}
close $file
puts "eco: [llength $changed] repair cells added or resized, [dict size $rerouted] nets to route"
write_stage $stage_out
