source flow/load.tcl
source flow/corners.tcl
read_corner_stage cts_rings
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
# The tree builder crashed placing dummy loads (signal 11 in placeDummyCell),
# so it balances without them.
set tree_args {-root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL} -sink_clustering_enable
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr full -dont_use_dummy_load}
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

source flow/cts_procs.tcl

# RING GATE DELAYS
# Delay from each ring gate's clock pin to its registers, at SS.
set ring_nets [net_names u_trn_engine.*ring_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ring_gates {}
foreach net_name $ring_nets {
    set gate [[[$block findNet $net_name] getFirstOutput] getInst]
    set total 0.0
    set sinks [lindex [walk_tree [$block findNet $net_name]] 1]
    foreach iterm $sinks {
        set total [expr {$total + [arrival [pin_name $iterm]]}]
    }
    set depth [expr {$total / [llength $sinks] - [arrival [$gate getName]/CLK]}]
    lappend ring_gates [list $gate [[[$gate findITerm CLK] getNet] getName] $depth]
}

# DETACHED CLOCK PINS
# The tree builder would give the register files and the ring gates a tree
# of their own, apart from the registers' tree. Their clock pins leave the
# nets now and join the register trees once those are built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend macro_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
foreach entry $ring_gates {
    [[lindex $entry 0] findITerm CLK] disconnect
}

# REGISTER TREES
# SLVT BUFx12 trees, estimated and routed on M5 to M7 with double spacing.
# The port nets are left to the buffers added below.
clock_tree_synthesis {*}$tree_args -repair_clock_nets -clk_nets "tx_clock trn_clock fab_clock"

# PORT BUFFERS
# A buffer at each clock port drives the net to its controller, or for
# clk_shift to the shift branches, so that the port sees one light load.
foreach port {clk_tx clk_trn clk_fab clk_shift} {
    set port_net [$block findNet $port]
    set root [new_clock_net ${port}_root]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set y [expr {[$box yMin] < [$core yMin] ? [$core yMin] + round(1.0 * $dbu) : [$core yMax] - round(1.0 * $dbu)}]
    add_buffer clkbuf_port_$port $port_net $root [$box xMin] $y
}
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK PINS
# Each register-file clock pin gets a buffer of its own beside the pin. Its
# input hangs on a tree buffer above the leaves, since a long wire on a
# leaf net slows that leaf's registers. The net is chosen, within 60 um where
# there is one, whose arrival
# plus the buffer and the wire to it comes closest to the mean arrival at
# the domain's registers. The wire is first taken at 0.2 ps/um, and the
# choice is made a second time with each pin's own error.
proc register_mean {net_name} {
    global block
    set total 0.0
    set count 0
    foreach iterm [lindex [walk_tree [$block findNet $net_name]] 1] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            set total [expr {$total + [arrival [pin_name $iterm]]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

proc hang_macro_buffers {entries} {
    global block dbu
    set chosen {}
    foreach entry $entries {
        lassign $entry buffer net_name mean correction
        lassign [$buffer getLocation] x y
        set best ""
        set best_error 0
        foreach radius [list [expr {60 * $dbu}] [expr {1000 * $dbu}]] {
            foreach candidate [lindex [walk_tree [$block findNet $net_name]] 0] {
                if {[regexp {^clkbuf_(macro|leaf)_} [$candidate getName]] || [distance $candidate $x $y] > $radius} {
                    continue
                }
                set predicted [expr {[arrival [$candidate getName]/Y] + 25.0 + 0.2 * [distance $candidate $x $y] / $dbu}]
                set error [expr {$predicted + $correction - $mean}]
                if {$best eq "" || abs($error) < abs($best_error)} {
                    set best $candidate
                    set best_error $error
                    set best_predicted $predicted
                }
            }
            if {$best ne ""} {
                break
            }
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [[$best findITerm Y] getNet]
        lappend chosen [list $buffer $net_name $mean $best $best_predicted]
    }
    estimate_parasitics -placement
    return $chosen
}

set macro_buffers {}
set means {}
set index 0
foreach entry $macro_pins {
    lassign $entry iterm net_name
    set net [new_clock_net clknet_macro_$index]
    set macro_box [[$iterm getInst] getBBox]
    set y [[$iterm getBBox] yCenter]
    set buffer [add_buffer clkbuf_macro_$index NULL $net [expr {[$macro_box xMin] - round(2.5 * $dbu)}] $y]
    $iterm connect $net
    if {![dict exists $means $net_name]} {
        dict set means $net_name [register_mean $net_name]
    }
    lappend macro_buffers [list $buffer $net_name [dict get $means $net_name] 0.0]
    incr index
}
set chosen [hang_macro_buffers $macro_buffers]
set macro_buffers {}
foreach entry $chosen {
    lassign $entry buffer net_name mean parent predicted
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin $iterm
        }
    }
    lappend macro_buffers [list $buffer $net_name $mean [expr {[arrival [pin_name $pin]] - $predicted}]]
}
set chosen [hang_macro_buffers $macro_buffers]
set report [open $reports/cts.hung.txt w]
foreach entry $chosen {
    lassign $entry buffer net_name mean parent
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin $iterm
        }
    }
    puts $report [format "%-32s on %-34s %+6.1f ps from the %s mean" [pin_name $pin] [$parent getName] \
        [expr {[arrival [pin_name $pin]] - $mean}] $net_name]
}

# RING GATES
# Each ring gate hangs on the trn register tree, on the controller's mux or
# a buffer within 40 um, where its arrival plus the gate's own tree delay
# comes closest to the mean arrival at the trn registers. The delay is
# measured again once the gate sees a real clock slew, and the choice made
# a second time.
proc hang_ring_gates {ring_gates} {
    global block dbu trn_buffers trn_mean
    set arrivals {}
    foreach buffer $trn_buffers {
        dict set arrivals $buffer [arrival [$buffer getName]/Y]
    }
    foreach entry $ring_gates {
        lassign $entry gate net_name depth
        lassign [$gate getLocation] x y
        set best ""
        set best_error 0
        foreach buffer $trn_buffers {
            if {[distance $buffer $x $y] > 40 * $dbu} {
                continue
            }
            set error [expr {[dict get $arrivals $buffer] + $depth - $trn_mean}]
            if {$best eq "" || abs($error) < abs($best_error)} {
                set best $buffer
                set best_error $error
            }
        }
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect [[$best findITerm Y] getNet]
    }
    estimate_parasitics -placement
}

proc measure_ring_gates {ring_gates} {
    global trn_sinks trn_mean
    set total 0.0
    foreach iterm $trn_sinks {
        set total [expr {$total + [arrival [pin_name $iterm]]}]
    }
    set trn_mean [expr {$total / [llength $trn_sinks]}]
    set measured {}
    foreach entry $ring_gates {
        lassign $entry gate net_name
        set sinks [lindex [walk_tree [[$gate findITerm GCLK] getNet]] 1]
        set total 0.0
        foreach iterm $sinks {
            set total [expr {$total + [arrival [pin_name $iterm]]}]
        }
        set ring_mean [expr {$total / [llength $sinks]}]
        lappend measured [list $gate $net_name [expr {$ring_mean - [arrival [$gate getName]/CLK]}] \
            [expr {$ring_mean - $trn_mean}]]
    }
    return $measured
}

lassign [walk_tree [$block findNet trn_clock]] trn_buffers trn_sinks
lappend trn_buffers [$block findInst u_occ_trn.u_mux.u_mux]
measure_ring_gates {}
hang_ring_gates $ring_gates
set ring_gates [measure_ring_gates $ring_gates]
hang_ring_gates $ring_gates
foreach entry [measure_ring_gates $ring_gates] {
    lassign $entry gate net_name depth offset
    puts $report [format "%-44s on %-34s tree %5.1f ps, %+6.1f ps from the trn mean" [$gate getName] \
        [[[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] getName] $depth $offset]
}
close $report

detailed_placement
write_stage cts_tree
