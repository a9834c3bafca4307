source flow/load.tcl
read_stage cts_tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
source flow/cts_procs.tcl

# The controllers and ring gates were fixed for the tree builder only. They
# may move in legalization again, since a resized neighbour can overlap them.
# Taps and spares stay fixed.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"
        && ![string match spare_* [$inst getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# SHIFT MODE
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# SHIFT BRANCHES
# In shift every domain runs on clk_shift through its own controller's mux
# and tree, and the paths between domains are timed for hold. Each mux's
# shift input gets a branch of its own, a buffer beside the mux and a chain
# of delay buffers that brings the domain's shift insertion to that of the
# slowest domain. The pulse-count segment hangs on the clk_fab branch, since
# it heads the fab chain, behind a buffer of its own beside the mux, which
# drives the wire to the segment. Hung on the branch's last delay cell, its
# clock pins saw 112 ps of slew at TT (run 13). A domain's shift insertion
# is the mean clock arrival at its registers in this mode, at SS.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set shift_root [$block findNet clk_shift_root]
set segment_clocks {}
set segment_x 0
set segment_y 0
foreach iterm [$shift_root getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend segment_clocks $iterm
        lassign [[$iterm getInst] getLocation] flop_x flop_y
        incr segment_x $flop_x
        incr segment_y $flop_y
    }
}
lassign [[$block findInst u_occ_fab.u_mux.u_mux] getLocation] x y
set segment_net [new_clock_net clk_shift_segment]
set segment_buffer [add_buffer clkbuf_shift_segment NULL $segment_net $x $y]

# The segment's flops stand at the north edge, about 130 um from the fab
# mux. With the mux's buffer driving them over that wire their clock pins
# saw 94 ps of slew at TT (run 14), so a second buffer at the flops takes
# their load.
set count [llength $segment_clocks]
set segment_load [new_clock_net clk_shift_segment_load]
add_buffer clkbuf_shift_segment_load $segment_net $segment_load \
    [expr {$segment_x / $count}] [expr {$segment_y / $count}]
foreach iterm $segment_clocks {
    $iterm disconnect
    $iterm connect $segment_load
}

proc shift_insertion {domain} {
    global block
    set total 0.0
    set count 0
    foreach iterm [lindex [walk_tree [$block findNet ${domain}_clock]] 1] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            set total [expr {$total + [arrival [pin_name $iterm]]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

proc build_shift_branch {domain count} {
    global block delay_master shift_root segment_buffer
    set mux [$block findInst u_occ_$domain.u_mux.u_mux]
    set sinks [list [$mux findITerm B1]]
    if {$domain eq "fab"} {
        lappend sinks [$segment_buffer findITerm A]
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clkdly_shift_${domain}_* [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    lassign [$mux getLocation] x y
    set net [$block findNet clk_shift_$domain]
    if {$net eq "NULL"} {
        set net [new_clock_net clk_shift_$domain]
        add_buffer clkbuf_shift_$domain $shift_root $net $x $y
    }
    for {set index 0} {$index < $count} {incr index} {
        set next [new_clock_net clk_shift_${domain}_$index]
        set buffer [odb::dbInst_create $block $delay_master clkdly_shift_${domain}_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $next
    }
    foreach iterm $sinks {
        $iterm connect $net
    }
}

proc shift_insertions {domains} {
    set insertions {}
    foreach domain $domains {
        dict set insertions $domain [shift_insertion $domain]
    }
    return $insertions
}

# The chains are sized first at an estimate of 22 ps a buffer, and then
# again with each chain's measured delay per buffer, towards the slowest
# bare domain as it stands after the first sizing. Aimed at the latest
# domain after the first sizing, tx and fab overshot by 43 ps (run 13).
set domains {tx trn fab}
set counts {}
foreach domain $domains {
    build_shift_branch $domain 0
    dict set counts $domain 0
}
detailed_placement
estimate_parasitics -placement
set report [open $reports/cts.shift.txt w]
set bare [shift_insertions $domains]
set slowest [tcl::mathfunc::max {*}[dict values $bare]]
set reference [lindex [lsort -real -stride 2 -index 1 -decreasing $bare] 0]
foreach domain $domains {
    puts $report [format "%-4s shift insertion without delay buffers %6.1f ps" $domain [dict get $bare $domain]]
    dict set counts $domain [expr {round(($slowest - [dict get $bare $domain]) / 22.0)}]
    build_shift_branch $domain [dict get $counts $domain]
}
detailed_placement
estimate_parasitics -placement
set first [shift_insertions $domains]
set slowest [dict get $first $reference]
foreach domain $domains {
    set count [dict get $counts $domain]
    if {$count > 0} {
        set unit [expr {([dict get $first $domain] - [dict get $bare $domain]) / $count}]
        set count [expr {max(0, $count + round(($slowest - [dict get $first $domain]) / $unit))}]
        dict set counts $domain $count
        build_shift_branch $domain $count
    }
}
detailed_placement
estimate_parasitics -placement
foreach domain $domains {
    puts $report [format "%-4s %3d delay buffers, shift insertion %6.1f ps" $domain [dict get $counts $domain] \
        [shift_insertion $domain]]
}
close $report

write_stage cts_shift
