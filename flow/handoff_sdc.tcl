source flow/load.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set tag [string tolower $corner]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set run $::env(RUN)
file mkdir $views $work

# LIBRARIES AND DATABASE
read_corner_libraries $corner
read_db $build/final/midge_dpd.odb
read_spef $build/final/midge_dpd.spef
set block [ord::get_db_block]

# COMMITTED CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# REGISTER CLOCK PINS
# Clock gates are not sinks of the tree. A cell whose output
# carries a clock is a gate, whatever its name.
proc drives_clock {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# The transition at the clock pin that launches the register's output.
proc active_transition {pin} {
    set transition ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $transition
}

# Early and late latency of every clock at the active transition of a pin,
# in seconds from the clock's own edge at the port.
proc pin_latencies {pin transition} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            if {![dict exists $found $clock $side]} {
                dict set found $clock $side $latency
            } elseif {$side eq "min"} {
                dict set found $clock $side [expr {min($latency, [dict get $found $clock $side])}]
            } else {
                dict set found $clock $side [expr {max($latency, [dict get $found $clock $side])}]
            }
        }
        $paths finish
    }
    return $found
}

set macro_masters {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
        lappend macros [$inst getName]
    }
}

# sink: {database pin} -> {clock -> {min early max late}}
set register_latency [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $macro_masters || [drives_clock $inst]} continue
    set transition [active_transition $pin]
    if {$transition eq ""} continue
    set latencies [pin_latencies $pin $transition]
    if {[dict size $latencies]} {
        dict set register_latency [sta::sta_to_db_pin $pin] $latencies
    }
}
set macro_latency [dict create]
foreach name $macros {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] {
        set transition [active_transition $pin]
        set latencies [pin_latencies $pin [expr {$transition eq "" ? "rise" : $transition}]]
        if {[dict size $latencies]} {
            dict set macro_latency [sta::sta_to_db_pin $pin] $latencies
        }
    }
}

# MEAN ARRIVAL
# Each register counts once, midway between its early and late arrival.
# Macros stay out, so this is the arrival that the port budgets use. The
# means of the early and of the late arrivals come with it.
proc mean_arrival {clock} {
    set early 0.0
    set late 0.0
    set count 0
    dict for {pin latencies} $::register_latency {
        if {![dict exists $latencies $clock min] || ![dict exists $latencies $clock max]} continue
        set early [expr {$early + [dict get $latencies $clock min]}]
        set late [expr {$late + [dict get $latencies $clock max]}]
        incr count
    }
    if {!$count} {
        error "$clock reaches no register in $::mode"
    }
    set early [expr {$early / $count * 1e12}]
    set late [expr {$late / $count * 1e12}]
    return [list [expr {($early + $late) / 2.0}] $early $late]
}

# The committed constraints count from the register nearest the mean, so
# their port slack differs from a written mean by that register's own
# offset, early or late. The read-back allows exactly that.
proc nearest_offset {clock mean early late} {
    set best ""
    dict for {pin latencies} $::register_latency {
        if {![dict exists $latencies $clock min] || ![dict exists $latencies $clock max]} continue
        set pin_early [expr {[dict get $latencies $clock min] * 1e12}]
        set pin_late [expr {[dict get $latencies $clock max] * 1e12}]
        set distance [expr {abs(($pin_early + $pin_late) / 2.0 - $mean)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set offset [expr {max(abs($pin_early - $early), abs($pin_late - $late))}]
        }
    }
    return $offset
}

# DOMAINS
# A domain is every sink behind its controller's mux, through buffers,
# inverters and clock gates. Sinks are keyed by their database pin, whose
# name is escaped differently from the timer's.
set controllers {tx u_occ_tx trn u_occ_trn fab u_occ_fab}
proc tree_sinks {start} {
    set sinks {}
    set nets [list [[$::block findITerm $start] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}
set domain_of [dict create]
foreach {domain controller} $controllers {
    foreach sink [tree_sinks $controller.u_mux.u_mux/Y] {
        dict set domain_of $sink $domain
    }
}

# PORT REGISTERS
# The register clock pins that a port reaches or is reached from. The
# timer's path search is not used here, because it does not end from a
# port that selects a clock ahead of the registers (test_se).
proc port_registers {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set registers {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"] {
            lappend registers [sta::sta_to_db_pin $clock_pin]
        }
    }
    return [lsort -unique $registers]
}
set sink_latency [dict merge $register_latency $macro_latency]
set port_sinks [dict create]
set reach [dict create]

# CONSTRAINTS FOR THE HAND-OFF
# The helper lines of the committed file are replaced by the measured mean,
# so the file reads without the sign-off tools.
set source [open constraints/$mode.sdc]
set lines [split [read $source] "\n"]
close $source
set handoff [list]
set budgets [list]
set reference [dict create]
set tolerance [dict create]
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
        lappend handoff "# The tree is built, so every clock is propagated."
        lappend handoff "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        lassign [mean_arrival $clock] mean early late
        dict set reference $name [list $clock $mean $early $late]
        lappend handoff [format "# %s reaches its registers %.2f ps after its port edge on average, at %s on %s." \
            $clock $mean $corner $run]
        lappend handoff [format "# A -max budget counts from the late mean (%.2f ps) and a -min budget from the early\n# mean (%.2f ps), as the timer does with a reference pin." $late $early]
        continue
    }
    if {[regexp {\{\*\}\$(\w+)} $line -> name]} {
        if {![dict exists $reference $name]} {
            error "constraints/$mode.sdc line $number: \$$name is not a measured arrival"
        }
        lassign [dict get $reference $name] clock mean early late
        set allowed [nearest_offset $clock $mean $early $late]
        if {![regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+([0-9.]+)\s+(\[get_ports .*\])\s*$} \
            $line -> command side budget ports]} {
            error "constraints/$mode.sdc line $number is not a port budget that this script can write out: $line"
        }
        # An input leaves the neighbour a budget after the clock reaches its
        # registers, and an output must reach the neighbour a budget before
        # its clock does, which is the same arrival. An output whose paths all
        # fall under a crossing bound that ignores clock latency keeps the bare
        # budget, since the timer drops the reference pin's arrival there (at
        # an input it keeps it).
        set arrival [expr {$side eq "max" ? $late : $early}]
        set clocked {}
        set bounded {}
        foreach port [subst $ports] {
            set clocks {}
            set registers [port_registers $port]
            dict set reach [get_full_name $port] $registers
            foreach register $registers {
                dict set port_sinks $register 1
                if {[dict exists $sink_latency $register]} {
                    lappend clocks {*}[dict keys [dict get $sink_latency $register]]
                }
            }
            set clocks [lsort -unique $clocks]
            if {$command eq "set_input_delay"} {
                lappend clocked [get_full_name $port]
            } elseif {[llength $clocks] && $clock ni $clocks} {
                lappend bounded [get_full_name $port]
            } elseif {$clocks in [list {} $clock]} {
                lappend clocked [get_full_name $port]
            } else {
                error "[get_full_name $port] reaches registers of [join $clocks {, }], so no single $side delay can be written"
            }
        }
        if {$command eq "set_input_delay"} {
            set delay [format %.2f [expr {$budget + $arrival}]]
        } else {
            set delay [format %.2f [expr {$budget - $arrival}]]
        }
        if {![llength $bounded]} {
            lappend handoff "$command -clock $clock -$side $delay $ports"
        } elseif {![llength $clocked]} {
            lappend handoff "# Timed only under a crossing bound, which ignores the clock's arrival at an output"
            lappend handoff "$command -clock $clock -$side [format %.2f $budget] $ports"
        } else {
            lappend handoff "$command -clock $clock -$side $delay \[get_ports {[join [lsort -dictionary $clocked]]}\]"
            lappend handoff "# Timed only under a crossing bound, which ignores the clock's arrival at an output"
            lappend handoff "$command -clock $clock -$side [format %.2f $budget] \[get_ports {[join [lsort -dictionary $bounded]]}\]"
        }
        lappend budgets [list $command $clock $side $budget $mean $ports]
        # The clock's own port carries the slack of the paths that it
        # launches, so it takes the same allowance.
        foreach port [concat $clocked [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]] {
            dict set tolerance $port [format %.3f $allowed]
        }
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|clock_tree_built} $line]} {
        error "constraints/$mode.sdc line $number uses the sign-off helper in a way that this script can't write out: $line"
    }
    lappend handoff $line
}
while {[lindex $handoff end] eq ""} {
    set handoff [lrange $handoff 0 end-1]
}
set output [open $views/midge_dpd_${mode}_${tag}.sdc w]
puts $output [join $handoff "\n"]
close $output

# PORT SLACK UNDER THE COMMITTED CONSTRAINTS
# Once the constraints have asked for an arrival, the timer keeps each net's
# reduced model, which their later loads do not reach. The parasitics are
# read again, as signoff does.
read_spef $build/final/midge_dpd.spef
proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return "-"
    }
    return [format %.2f $value]
}
set slacks [open $work/${mode}_${tag}.committed_slack.tsv w]
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    set object [get_ports $port]
    set allowed [expr {[dict exists $tolerance $port] ? [dict get $tolerance $port] : 0.0}]
    puts $slacks [join [list $port [slack_text [get_property $object slack_max]] \
        [slack_text [get_property $object slack_min]] $allowed] "\t"]
}
close $slacks

# ARRIVAL TABLE
# Minimum is the earliest early arrival, maximum the latest late arrival,
# and the mean counts each sink midway between the two.
set rows [dict create]
foreach {group sinks} [list registers $register_latency "register files" $macro_latency] {
    dict for {pin latencies} $sinks {
        if {![dict exists $domain_of $pin]} continue
        set domain [dict get $domain_of $pin]
        set groups [list $group]
        if {[dict exists $port_sinks $pin]} {
            lappend groups "port registers"
        }
        dict for {clock sides} $latencies {
            if {![dict exists $sides min] || ![dict exists $sides max]} continue
            foreach name $groups {
                dict lappend rows [list $clock $domain $name] \
                    [list [dict get $sides min] [dict get $sides max]]
            }
        }
    }
}
set table [open $work/${mode}_${tag}.arrival.tsv w]
dict for {key values} $rows {
    lassign $key clock domain group
    set early [tcl::mathfunc::min {*}[lmap value $values {lindex $value 0}]]
    set late [tcl::mathfunc::max {*}[lmap value $values {lindex $value 1}]]
    set total 0.0
    foreach value $values {
        set total [expr {$total + ([lindex $value 0] + [lindex $value 1]) / 2.0}]
    }
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $mode $tag $clock $domain $group \
        [llength $values] [expr {$early * 1e12}] [expr {$total / [llength $values] * 1e12}] [expr {$late * 1e12}]]
}
close $table

# BUDGETS AS BUILT
# The worst setup slack of a -max budget and the worst hold slack of a -min
# budget, under the committed constraints, over its ports that reach a
# register. An unread input has a slack of its own that means nothing.
set table [open $work/${mode}_${tag}.budgets.tsv w]
foreach entry $budgets {
    lassign $entry command clock side budget mean ports
    set worst ""
    foreach port [subst $ports] {
        if {![llength [dict get $reach [get_full_name $port]]]} continue
        set value [get_property $port slack_$side]
        if {[slack_text $value] ne "-" && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    regexp {^\[get_ports \{?(.*?)\}?\]$} $ports -> names
    puts $table [join [list $mode $tag $command $clock $side $budget [format %.2f $mean] [slack_text $worst] $names] "\t"]
}
close $table
