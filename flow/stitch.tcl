set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
# A scan flop belongs to the controller whose output clocks it, found by
# walking its clock net back through clock gates and buffers. A flop on
# clk_shift itself would belong with clk_fab.
set controllers {u_occ_tx tx u_occ_trn trn u_occ_fab fab}

proc clock_domain {net} {
    global controllers
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk_shift"} {
                return fab
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        foreach {prefix domain} $controllers {
            if {[string match "$prefix.u_mux.*" [$driver getName]]} {
                return $domain
            }
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops [dict create tx {} trn {} fab {}]
# Spare flops, whose clock is tied, stay off the chains.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "no clock controller found for [$inst getName]"
    }
    dict lappend flops $domain $inst
}

# ORDER
# Flops are taken in 10 um columns, up one column and down the next, and
# the sequence is cut into equal chains, so that each chain covers a compact
# part of its domain.
proc serpentine {insts} {
    global dbu
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / (10 * $dbu)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc split_chains {insts count} {
    set chains {}
    set total [llength $insts]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend chains [lrange $insts $first $last]
    }
    return $chains
}

set chains [concat \
    [split_chains [serpentine [dict get $flops tx]] 5] \
    [split_chains [serpentine [dict get $flops trn]] 10] \
    [list [serpentine [dict get $flops fab]]]]

# The pulse-count segment leads the clk_fab chain: test_si[15] feeds it
# through its own logic, and its last flop (segment[0]) feeds the chain.
set segment_end [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_occ_config.segment*0*_reg}]
if {$segment_end eq ""} {
    error "no pulse-count segment in the netlist"
}
set segment_out [[[$block findInst $segment_end] findITerm QN] getNet]

# STITCHING
# A chain must not end on the first stage of a synchronizer, so such a flop
# changes places with the one before it.
proc first_stage {inst} {
    return [string match *stage1* [$inst getName]]
}

set report [open $reports/stitch.txt w]
puts $report [format "%-6s %-7s %7s  %s" chain domain flops "first ... last"]
set domains [concat [lrepeat 5 clk_tx] [lrepeat 10 clk_trn] [list clk_fab]]
for {set index 0} {$index < 16} {incr index} {
    set chain [lindex $chains $index]
    if {[first_stage [lindex $chain end]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    set scan_in [[$block findBTerm "test_si\[$index\]"] getNet]
    if {$index == 15} {
        set scan_in $segment_out
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $scan_in
        set scan_in [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan outputs low until this step.
    set port [$block findBTerm "test_so\[$index\]"]
    $port disconnect
    $port connect $scan_in

    puts $report [format "%-6d %-7s %7d  %s ... %s" $index [lindex $domains $index] [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# DEAD CELLS
# Each scan output leaves the buffer that the RTL's tie fed, so that buffer,
# and then its tie cell, drive a net with no load. Both are removed; the
# spare buffers, whose outputs are open by design, stay.
proc dead_output {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 1
        }
        return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
    }
    return 0
}
set removed 0
foreach pattern {BUF* TIE*} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
            && [dead_output $inst]} {
            set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
}
puts "removed $removed dead cells"
