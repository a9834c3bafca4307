source flow/load.tcl
source flow/corners.tcl
source flow/signoff_timing.tcl
source flow/hold_cells.tcl
read_corner_stage routed
report_step read
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED ECO
# Extraction runs in a session of its own, so that this one keeps the
# router's wires as they were written.
exec env EXTRACT_STAGE=routed EXTRACT_SPEF=$build/routed.spef \
    openroad -exit -no_init -no_splash -threads $::env(THREADS) flow/extract.tcl > $build/logs/repair_extract.log 2>@1
report_step extraction

# TIMING BEFORE REPAIR
time_modes $build/routed.odb $build/routed.spef $reports/repair_before
report_step timing_before

# FUNCTIONAL MODE
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
foreach corner {ss ff} {
    read_spef -corner $corner $build/routed.spef
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $build/routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

# SLEW
# The slow loads of each net over the limit at SS get a buffer of their
# own, at their centre, as in release 1.1's ECO.
set slow {}
set section ""
set list [open $reports/repair_before/func.SS.electrical.txt]
foreach line [split [read $list] \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {$section ne "slew" || ![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
        puts "eco: slew at $name is not a load pin"
        continue
    }
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
}
close $list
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
        set list [open $reports/repair_before/$mode.$corner.hold_endpoints.txt]
        foreach {pin slack} [read $list] {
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
check_placement -verbose -report_file_name $reports/repair.check.txt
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
global_route -end_incremental -congestion_report_file $reports/repair.congestion.rpt
set file [open $build/patch/repair_changes.txt w]
foreach inst $changed {
    puts $file "cell [$inst getName]"
}
foreach name [dict keys $rerouted] {
    puts $file "net $name"
}
close $file
puts "eco: [llength $changed] repair cells added or resized, [dict size $rerouted] nets to route"
write_stage repaired
