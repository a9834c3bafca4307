set mode $::env(MODE)
set corner $::env(CORNER)
set tag [string tolower $corner]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set libraries $::env(LIB_DIR)
set out $::env(OUT)
suppress_msg 1212

set report [open $out/check_views.${mode}_${tag}.txt w]
set failures 0

proc note {text} {
    puts $text
    puts $::report $text
}

proc fail {item text} {
    incr ::failures
    note "FAIL $item: $text"
}

proc finish {} {
    if {$::failures} {
        note "$::failures checks failed in $::mode at $::corner"
        close $::report
        exit 1
    }
    note "views read back in $::mode at $::corner"
    close $::report
    exit 0
}

proc readable {item path} {
    if {![file exists $path]} {
        fail $item "$path is missing"
        return 0
    }
    if {[file size $path] == 0} {
        fail $item "$path is empty"
        return 0
    }
    return 1
}

proc tool_output {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "\nError: $message"
    }
    return [list $status $text]
}

# LIBRARIES
set cells [lsort [glob -nocomplain $libraries/asap7sc7p5t_*_${corner}_*.lib]]
if {![llength $cells]} {
    fail libraries "no $corner Liberty views in $libraries"
    finish
}
foreach lib [concat $cells [list $libraries/fakeregfile_64x64.lib $libraries/fakeregfile_128x64.lib]] {
    read_liberty $lib
}

# NETLIST
set netlist $views/midge_dpd.v
if {![readable netlist $netlist]} finish
lassign [tool_output {
    read_verilog $netlist
    link_design -no_black_boxes midge_dpd
}] status text
if {$status} {
    fail netlist "OpenSTA can't link $netlist: [string trim $text]"
    finish
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
note "netlist: [llength $ports] ports, [llength [get_cells *]] instances"

# PARASITICS
# One SPEF serves both corners, because the kit has one set of extraction
# rules. Every driver must be annotated.
set spef $views/midge_dpd.spef
if {[readable spef $spef]} {
    lassign [tool_output {read_spef $spef}] status text
    if {$status || [regexp {Error|Warning} $text]} {
        fail spef "OpenSTA reads $spef with: [string trim $text]"
    } else {
        lassign [tool_output {report_parasitic_annotation -report_unannotated}] status text
        set listed [regexp -all -inline {(?n)^ (\S+)$} $text]
        set unread {}
        set open {}
        set bare {}
        # An output with no net, as on every spare cell, has no wire to annotate.
        foreach {line name} $listed {
            set port [get_ports -quiet $name]
            set pin [get_pins -quiet $name]
            if {[llength $port] && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
                lappend unread $name
            } elseif {![llength $port] && (![llength $pin] || [get_nets -quiet -of_objects $pin] in {NULL {}})} {
                lappend open $name
            } else {
                lappend bare $name
            }
        }
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            fail spef "no annotation count in: [string trim $text]"
        } elseif {[llength $bare] || $unannotated + $partial != [llength $unread] + [llength $open] + [llength $bare]} {
            fail spef "$unannotated drivers unannotated and $partial partially annotated from $spef: [lrange $bare 0 7]"
        } else {
            note "spef: every driver with a load annotated ([llength $unread] unread inputs: $unread; [llength $open] open outputs)"
        }
    }
}

# CONSTRAINTS
set sdc $views/midge_dpd_${mode}_${tag}.sdc
if {![readable sdc $sdc]} finish
lassign [tool_output {read_sdc $sdc}] status text
if {$status || [regexp {Error|Warning} $text]} {
    fail sdc "OpenSTA reads $sdc with: [string trim $text]"
    finish
}
# The parasitics are read again after the constraints' loads, as signoff does.
if {[file exists $spef] && [file size $spef]} {
    read_spef $spef
}
# Outputs that shift bounds by set_max_delay alone carry no output delay, so
# that listing is left out. An output with neither is an unconstrained
# endpoint. A register without a clock, and its data pins, pass only where
# case analysis holds its clock pin constant, as shift does with the
# controllers' own flops.
proc held_constant {pin} {
    set clock_pins [get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"]
    if {![llength $clock_pins]} {
        return 0
    }
    foreach clock_pin $clock_pins {
        if {[sta::pin_sim_logic_value $clock_pin] ni {0 1}} {
            return 0
        }
    }
    return 1
}

set problems {}
lassign [tool_output {check_setup -verbose -no_input_delay -multiple_clock -loops -generated_clocks}] status text
set text [string trim $text]
if {$status || $text ne ""} {
    lappend problems {*}[split $text "\n"]
}
set held 0
foreach flag {-unconstrained_endpoints -no_clock} {
    lassign [tool_output [list check_setup -verbose $flag]] status text
    if {$status} {
        lappend problems [string trim $text]
    }
    set names [lmap {line name} [regexp -all -inline {(?n)^\s+(\S+)$} $text] {set name}]
    set count 0
    foreach {line number} [regexp -all -inline {There (?:are|is) (\d+)} $text] {
        incr count $number
    }
    if {$count != [llength $names] || ($count == 0 && [string trim $text] ne "")} {
        lappend problems "unparsed: [string trim $text]"
    }
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [held_constant $pin]} {
            incr held
        } else {
            lappend problems "$name ([string trimleft $flag -])"
        }
    }
}
if {[llength $problems]} {
    fail sdc "check_setup on $sdc: [join [lrange $problems 0 11] { / }]"
} else {
    note "sdc: check_setup clean, $held pins of registers whose clock is held constant"
}

# PORT SLACK
# Every port must have the slack that the committed constraints give on the
# final database, up to the offset of the register that those count from
# and the rounding of the written delays and slacks.
set rounding 0.05
proc slack_value {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return "-"
    }
    return [format %.2f $value]
}
set committed [dict create]
set listing $work/${mode}_${tag}.committed_slack.tsv
if {[readable "port slack" $listing]} {
    set source [open $listing]
    foreach line [split [string trim [read $source]] "\n"] {
        lassign [split $line "\t"] port setup hold allowed
        dict set committed $port [list $setup $hold $allowed]
    }
    close $source
    set worst 0.0
    set worst_port ""
    set mismatches {}
    foreach port $ports {
        if {![dict exists $committed $port]} {
            lappend mismatches "$port has no slack under the committed constraints"
            continue
        }
        set object [get_ports $port]
        lassign [dict get $committed $port] setup hold allowed
        foreach kind {setup hold} property {slack_max slack_min} expected [list $setup $hold] {
            set value [slack_value [get_property $object $property]]
            if {$value eq "-" || $expected eq "-"} {
                if {$value ne $expected} {
                    lappend mismatches "$port $kind $value, committed $expected"
                }
                continue
            }
            set difference [expr {abs($value - $expected)}]
            if {$difference > $worst} {
                set worst $difference
                set worst_port "$port $kind"
            }
            if {$difference > $allowed + $rounding} {
                lappend mismatches "$port $kind $value ps, committed $expected ps"
            }
        }
    }
    if {[dict size $committed] != [llength $ports]} {
        lappend mismatches "[dict size $committed] ports under the committed constraints, [llength $ports] in the netlist"
    }
    if {[llength $mismatches]} {
        fail "port slack" "[llength $mismatches] differ from the committed constraints: [join [lrange $mismatches 0 7] {; }]"
    } else {
        note [format "port slack: as under the committed constraints, largest difference %.2f ps at %s" $worst $worst_port]
    }
}

# TIMING MODEL
# The model must be readable and carry the ports of the netlist, a clock
# tree path for every clock and an arc at every port that the mode times.
if {$mode ni {func capture}} finish
set model $views/midge_dpd_${mode}_${tag}.lib
if {![readable liberty $model]} finish
lassign [tool_output {read_liberty $model}] status text
if {$status || [regexp {Error} $text]} {
    fail liberty "OpenSTA reads $model with: [string trim $text]"
    finish
}
set cell [get_lib_cells -quiet midge_dpd_${mode}_${tag}/midge_dpd]
if {![llength $cell]} {
    fail liberty "$model has no cell midge_dpd in library midge_dpd_${mode}_${tag}"
    finish
}
set roles [dict create]
set model_ports {}
set members [$cell liberty_port_iterator]
while {[$members has_next]} {
    set port [$members next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
            lappend model_ports [[$bits next] name]
        }
        $bits finish
    } else {
        lappend model_ports [$port name]
    }
}
$members finish
# The database's supply ports come through as plain pins without arcs.
set supplies {}
foreach name {VDD VSS} {
    set index [lsearch -exact $model_ports $name]
    if {$index >= 0} {
        lappend supplies $name
        set model_ports [lreplace $model_ports $index $index]
    }
}
set model_ports [lsort $model_ports]
if {$model_ports ne $ports} {
    set missing {}
    foreach port $ports {
        if {$port ni $model_ports} {
            lappend missing $port
        }
    }
    set extra {}
    foreach port $model_ports {
        if {$port ni $ports} {
            lappend extra $port
        }
    }
    fail liberty "ports differ from the netlist: missing [lrange $missing 0 7], extra [lrange $extra 0 7]"
}
foreach arcs [$cell timing_arc_sets] {
    foreach end [list [$arcs from] [$arcs to]] {
        if {$end ne "NULL"} {
            dict lappend roles [$end name] [$arcs role]
        }
    }
}
set bare {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        lappend clock_ports $name
        if {![dict exists $roles $name] || [lsearch -glob [dict get $roles $name] "*clock tree path*"] < 0} {
            lappend bare "$name has no clock tree path"
        }
    }
}
foreach name $supplies {
    if {[dict exists $roles $name]} {
        lappend bare "$name has arcs"
    }
}
# A port needs an arc when the mode times it to or from a register or
# another port. A path that the case analysis ends inside the block needs none.
foreach port $ports {
    if {$port in $clock_ports} continue
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        set clocks [lmap path [find_timing_paths -from $object -group_path_count 10] {get_property $path endpoint_clock}]
    } else {
        set clocks [lmap path [find_timing_paths -to $object -group_path_count 10] {get_property $path startpoint_clock}]
    }
    if {[llength [lsearch -all -inline -not -exact $clocks NULL]] && ![dict exists $roles $port]} {
        lappend bare "$port has no arc"
    }
}
if {[llength $bare]} {
    fail liberty "[llength $bare] ports without their arcs in $model: [join [lrange $bare 0 7] {; }]"
} else {
    note "liberty: [llength $model_ports] ports and [join $supplies { and }] without arcs, [llength [$cell timing_arc_sets]] arc sets"
}
finish
