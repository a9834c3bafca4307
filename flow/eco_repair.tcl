source flow/load.tcl
source flow/corners.tcl
source flow/signoff_timing.tcl
source flow/hold_cells.tcl

# Hold endpoints within the margin, slews over the limit and setup slack up
# to the bound, one mode and corner a session on the routed parasitics.
proc near_modes {database parasitics reports hold_margin slew_limit setup_bound} {
    file mkdir $reports
    set failed {}
    foreach corner {SS FF TT} {
        set sessions {}
        foreach mode {func shift capture} {
            dict set sessions $mode.$corner [open "|env MODE=$mode CORNER=$corner TIMING_DB=$database \
                TIMING_SPEF=[join $parasitics ,] TIMING_REPORTS=$reports HOLD_MARGIN=$hold_margin \
                SLEW_LIMIT=$slew_limit SETUP_BOUND=$setup_bound \
                openroad -exit -no_init -no_splash -threads $::env(THREADS) flow/near_sta.tcl \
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

# The timer gives names without the escapes that the database keeps on
# brackets.
proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

set stage_in $::env(REPAIR_IN)
set stage_out $::env(REPAIR_OUT)
set hold_margin 5.0
set setup_bound 400.0
read_corner_stage $stage_in
report_step read
set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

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
# Extracted in a session of its own, so that this one keeps the router's
# wires as they were written.
set spef $build/$stage_in.spef
exec env EXTRACT_STAGE=$stage_in EXTRACT_SPEF=$spef \
    openroad -exit -no_init -no_splash -threads $::env(THREADS) flow/extract.tcl > $build/logs/${stage_out}_extract.log 2>@1
report_step extraction

# TIMING BEFORE REPAIR
# Every mode at every corner, as sign-off times them: hold endpoints within
# the flow's 5 ps margin, slews over the kit's 320 ps, and the setup slack
# of each endpoint up to 400 ps.
set before $reports/${stage_out}_before
near_modes $build/$stage_in.odb [list $spef] $before $hold_margin 320.0 $setup_bound
report_step timing_before

foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW
# The slow loads of each net over the limit at SS get a buffer of their
# own, at their centre.
set slow {}
set section ""
set list [open $before/func.SS.electrical.txt]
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
set count 0
dict for {net pins} $slow {
    set name eco_slew_routed_[incr count]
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
# Each endpoint within the margin in any mode at any corner gets delay
# cells at its pin, as far as the SS setup slack of that pin in func and
# capture leaves room for each cell's SS delay and 5 ps.
set misses {}
foreach mode {func shift capture} {
    foreach corner {SS FF TT} {
        set list [open $before/$mode.$corner.hold_endpoints.txt]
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
    set list [open $before/$mode.SS.setup_endpoints.txt]
    foreach {pin slack} [read $list] {
        if {![dict exists $room $pin] || $slack < [dict get $room $pin]} {
            dict set room $pin $slack
        }
    }
    close $list
}
set left [add_guarded_hold_cells $misses $hold_margin $room $setup_bound eco_hold_routed]
set file [open $reports/${stage_out}_hold_left.txt w]
puts $file [format "%-60s %8s %8s %8s" endpoint slack added setup_room]
foreach entry $left {
    puts $file [format "%-60s %8.1f %8.1f %8.1f" {*}$entry]
}
close $file
puts "eco: [dict size $misses] hold endpoints within $hold_margin ps, [llength $left] left under the margin"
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
puts "eco: [llength $changed] repair cells added, [dict size $rerouted] nets to route"
write_stage $stage_out
