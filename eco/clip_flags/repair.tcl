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

# Release 1.1's cells keep their masters and places: repair may size the
# ECO's own cells and add buffers and delay cells, but not touch a base cell.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set ecocells {}
set file [open $build/patch/changes.txt]
foreach line [split [read $file] \n] {
    if {[string match "cell *" $line]} {
        dict set ecocells [string range $line 5 end] 1
    }
}
close $file
set base_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $ecocells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend base_cells $inst
    }
}

set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental
report_step global_route_start

# SLEW, CAPACITANCE AND SETUP
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
unset_case_analysis [get_ports test_se]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_se]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70 \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_step repair_setup

# HOLD IN EVERY MODE
# func is repaired here. The misses of shift and capture come from their
# own sessions above, and each such endpoint gets delay cells at its pin.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_utilization 70
set misses {}
foreach mode {shift capture} {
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
set_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70 \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_step repair_hold
foreach inst $base_cells {
    $inst setDoNotTouch 0
}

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
