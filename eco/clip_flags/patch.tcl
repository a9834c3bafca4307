source flow/load.tcl
package require json
read_corner_libraries SS
read_db $::env(BASE_DIR)/final/midge_dpd.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set patch_dir $build/patch

# BASE CELLS
set base {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set base_nets {}
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}

# Global routing is loaded first, so that the nets that change get guides
# beside the routes of all the others.
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental

# NETLIST PATCH
# Made by netlist_patch.py from the patched RTL's netlist. It adds the new
# cones and flops, moves the changed registers' data pins onto them and
# removes the gates left without loads.
set file [open $patch_dir/patch.json]
set patch [json::json2dict [read $file]]
close $file
set touched {}
foreach entry [dict get $patch reconnects] {
    dict set touched [dict get $entry old_net] 1
    dict set touched [dict get $entry new_net] 1
}
foreach name [dict get $patch removed_cells] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set port_pins {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    dict set port_pins [$net getName] [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
source $patch_dir/patch.tcl

# PORT NETS
# The patched netlist has no input buffers, so its cones read the input
# ports themselves (18 of them in run 27). Every pin that the patch put on
# an input port's net moves to the output of release 1.1's input buffer.
# Output ports are left as release 1.1 has them: their drivers are the
# registers' output inverters, and logic reads some of them there too.
set moved_to_buffers 0
dict for {name pins} $port_pins {
    set net [$block findNet $name]
    set added {}
    foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $pins} {
            lappend added $iterm
        }
    }
    if {![llength $added]} continue
    if {[llength $pins] != 1} {
        error "eco: input port net $name has [llength $pins] pins in release 1.1, not one buffer"
    }
    lassign [lindex $pins 0] buffer_name buffer_pin
    set buffer [$block findInst $buffer_name]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        error "eco: input port net $name ends at $buffer_name, not a buffer or delay cell"
    }
    set far ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq $buffer_pin} continue
        set far [$iterm getNet]
    }
    foreach iterm $added {
        if {[$iterm isOutputSignal]} {
            error "eco: [[$iterm getInst] getName] drives port net $name"
        }
        $iterm disconnect
        $iterm connect $far
        incr moved_to_buffers
    }
    dict set touched [$far getName] 1
    puts "eco: [llength $added] pins from port net $name to [$far getName] at $buffer_name"
}
puts "eco: $moved_to_buffers pins moved from port nets to their buffers"

# SCAN FLOPS
# Each new flop takes the SDFH of its drive and threshold voltage, as the
# scan step gave every flop of release 1.1.
set scan_enable [$block findNet test_se]
set new_flops {}
set flop_entries {}
foreach entry [dict get $patch new_flops] {
    set name [dict get $entry name]
    dict set flop_entries $name $entry
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive tag]} {
        error "new flop $name is a $master"
    }
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] $name]
    odb::dbInst_destroy $inst
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SE] connect $scan_enable
    lappend new_flops $scan_inst
}

# PLACES OF NEW CELLS
# A new cell starts at the centre of the placed cells on its nets, new
# cells counting from the second round on, and the legaliser then takes it
# to the nearest free site.
proc net_cells {inst} {
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst} {
                lappend cells $cell
            }
        }
    }
    return $cells
}

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} {
        lappend new_cells $inst
    }
}
set placed {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach cell [net_cells $inst] {
            if {![dict exists $base [$cell getName]] && ![dict exists $placed $cell]} continue
            lassign [$cell getLocation] cx cy
            incr x $cx
            incr y $cy
            incr count
        }
        if {$count} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            dict set placed $inst 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed $inst]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
    $inst setPlacementStatus PLACED
}

# CLOCK LEAVES
# A new flop hangs on the leaf net of the nearest flop that shares its
# clock in the patched netlist, and moves beside that flop, so that its
# clock wire is as short as the leaf's other wires (run 27: the clk_fab
# flops left at the centre of their data nets had 88.9 ps at the clock pin).
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach inst $new_flops {
    set name [$inst getName]
    set best ""
    foreach peer [dict get $flop_entries $name clock_peers] {
        set cell [$block findInst $peer]
        if {$cell eq "NULL" || ![dict exists $base $peer]} continue
        if {$best eq "" || [distance $inst $cell] < [distance $inst $best]} {
            set best $cell
        }
    }
    if {$best eq ""} {
        error "no flop of the clock of $name in release 1.1"
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    $inst setLocation {*}[$best getLocation]
    dict set touched [$leaf getName] 1
    puts "eco: $name on [$leaf getName] beside [$best getName]"
}

# SCAN CHAINS
# A new flop goes into the link of a chain of its clock that its place
# lengthens least: it takes the link's source on its scan input, and the
# link's flop takes the new flop's output.
proc chain_source {flop} {
    set net [[$flop findITerm SI] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach inst $new_flops {
    set best ""
    set best_cost 0
    foreach peer [dict get $flop_entries [$inst getName] clock_peers] {
        set flop [$block findInst $peer]
        if {$flop eq "NULL" || [$flop findITerm SI] eq "NULL"} continue
        set source [chain_source $flop]
        if {$source eq ""} continue
        set cost [expr {[distance $inst $flop] + [distance $inst $source] - [distance $source $flop]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $flop
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no chain link for [$inst getName]"
    }
    set link [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    dict set touched [$link getName] 1
    dict set touched [[[$inst findITerm QN] getNet] getName] 1
    puts [format "eco: [$inst getName] in front of [$best getName], chain %.1f um longer" [expr {double($best_cost) / $dbu}]]
}

# CHAIN REPORT
# The chains are traced from their scan inputs to their scan outputs,
# through buffers and delay cells, and written in the stitch report's form.
proc buffer_output {iterm} {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        return "NULL"
    }
    return [[$cell findITerm Y] getNet]
}

proc scan_load {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth < 4} {
        foreach iterm [$net getITerms] {
            set output [buffer_output $iterm]
            if {$output ne "NULL" && [set flop [scan_load $output [expr {$depth + 1}]]] ne ""} {
                return $flop
            }
        }
    }
    return ""
}

proc reaches_port {net port depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
        return 1
    }
    if {$depth < 4} {
        foreach iterm [$net getITerms] {
            set output [buffer_output $iterm]
            if {$output ne "NULL" && [reaches_port $output $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set segment_end [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_occ_config.segment*0*_reg}]
set report [open $reports/stitch.txt w]
puts $report [format "%-6s %-7s %7s  %s" chain domain flops "first ... last"]
set domains [concat [lrepeat 5 clk_tx] [lrepeat 10 clk_trn] [list clk_fab]]
for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "test_si\[$index\]"] getNet]
    if {$index == 15} {
        set net [[[$block findInst $segment_end] findITerm QN] getNet]
    }
    set chain {}
    while {[set flop [scan_load $net 0]] ne ""} {
        lappend chain [$flop getName]
        set net [[$flop findITerm QN] getNet]
        if {[llength $chain] > 20000} {
            error "chain $index does not end"
        }
    }
    if {![reaches_port $net "test_so\[$index\]" 0]} {
        error "chain $index ends at [$net getName], not at test_so\[$index\]"
    }
    puts $report [format "%-6d %-7s %7d  %s ... %s" $index [lindex $domains $index] [llength $chain] \
        [lindex $chain 0] [lindex $chain end]]
}
close $report

# LEGAL PLACES
# Base cells are locked, so that only the new cells move.
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name]} {
        $inst setPlacementStatus [lindex [dict get $base $name] 1]
    }
}
check_placement -verbose -report_file_name $reports/patch.check.txt
global_connect

# NETS TO ROUTE
# Every net with a pin of a new cell, every net whose pins the patch moved,
# and every net that lost a removed cell loses its wires and gets new
# guides. The other nets keep theirs.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/patch.congestion.rpt

# CHANGE LIST
set file [open $patch_dir/changes.txt w]
foreach inst $new_cells {
    puts $file "cell [$inst getName]"
}
foreach name [lsort $rerouted] {
    puts $file "net $name"
}
close $file
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name] && [lindex [dict get $base $name] 0] ne [[$inst getMaster] getName]} {
        incr moved
    }
}
puts "eco: [llength $new_cells] cells added ([llength $new_flops] flops), [llength [dict get $patch removed_cells]] removed,\
    $moved base cells changed, [llength $rerouted] nets to route"
write_stage patched
