set database $::env(DB)
set mode $::env(MODE)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set libraries [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/flow/lib"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
suppress_message STA 1212

# LIMITS
set insertion_limit 350.0
set skew_limit 80.0
# A clock net with more sinks than this has not been through the tree builder.
set fanout_limit 64

# DOMAINS
set domains {clk_tx clk_trn}
set controller(clk_tx) u_occ_tx
set controller(clk_trn) u_occ_trn
set macro_clock_pins {
    fakeregfile_64x64 rclk clk_tx
    fakeregfile_64x64 wclk clk_trn
    fakeregfile_128x64 wclk clk_tx
    fakeregfile_128x64 rclk clk_trn
}
set macros_per_domain 12

file mkdir $out
set report [open $out/clock_tree.$mode.txt w]
set failures {}

proc note {text} {
    puts $text
    puts $::report $text
}

proc fail {item text} {
    lappend ::failures $item
    note "FAIL $item: $text"
}

proc finish {} {
    if {[llength $::failures]} {
        note "[llength $::failures] failed: [join [lsort -unique $::failures] {, }]"
        close $::report
        exit 1
    }
    note "clock tree targets met in $::mode"
    close $::report
    exit 0
}

if {$mode ni {func capture}} {
    fail mode "MODE is '$mode', the targets hold in func and capture"
    finish
}

# LIBRARIES AND DATABASE
# SS views only, so that every figure is at the slow corner.
set views [lsort [glob -nocomplain $libraries/asap7sc7p5t_*_SS_*.lib]]
if {![llength $views]} {
    fail libraries "no SS Liberty views in $libraries"
    finish
}
foreach lib $views {
    read_liberty $lib
}
read_liberty $libraries/fakeregfile_64x64.lib
read_liberty $libraries/fakeregfile_128x64.lib
if {![file exists $database]} {
    fail database "$database does not exist"
    finish
}
read_db $database
set block [ord::get_db_block]

# TREE STRUCTURE
# Each controller output is followed through buffers, inverters and clock
# gates. The pins where the walk stops are the sinks of the tree.
proc walk_tree {start} {
    set sinks {}
    set widest 0
    set widest_net ""
    set cells 0
    set nets [list [get_nets -of_objects $start]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] > $widest} {
            set widest [llength $loads]
            set widest_net [get_full_name $net]
        }
        foreach pin $loads {
            set cell [$pin instance]
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
                incr cells
                # Dummy loads of the tree builder leave their outputs open.
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {[llength $next] && $next ne "NULL"} {
                        lappend nets $next
                    }
                }
            } else {
                lappend sinks [get_full_name $pin]
            }
        }
    }
    return [list $sinks $widest $widest_net $cells]
}

set built 1
foreach domain $domains {
    set output [get_pins -quiet $controller($domain).u_mux.u_mux/Y]
    if {![llength $output]} {
        fail "$domain controller" "no output pin $controller($domain).u_mux.u_mux/Y"
        set built 0
        continue
    }
    lassign [walk_tree $output] sinks widest widest_net cells
    set tree($domain) [dict create]
    foreach pin $sinks {
        dict set tree($domain) $pin 1
    }
    note "$domain tree: [llength $sinks] sinks, $cells buffers, inverters and gates, widest net $widest_net with $widest sinks"
    if {$widest > $fanout_limit} {
        fail "$domain tree" "clock tree not built: net $widest_net drives $widest sinks (at most $fanout_limit after the tree builder)"
        set built 0
    }
}
if {!$built} {
    note "clocks left unmeasured, because a tree without buffers gives no insertion delay or skew"
    finish
}

# PARASITICS
# A routed database is read with its SPEF, or extracted when there is none.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef ""
foreach candidate [list [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}] \
    [file rootname $database].ss.spef [file rootname $database].spef] {
    if {$candidate ne "" && [file exists $candidate]} {
        set spef $candidate
        break
    }
}
if {$routed && $spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {$routed} {
    # Extraction does not annotate the timer, which then read clk_tx
    # insertion 125 ps short on run 14, so the SPEF is written and read back.
    source flow/signoff_timing.tcl
    set_via_resistance
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/clock_tree.$mode.spef
    read_spef $out/clock_tree.$mode.spef
    set parasitics "extracted with rcx_patterns.rules and the kit's via resistance, SPEF read back"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# CONSTRAINTS
# The port budgets in the SDC follow the built tree only when this is set
# before it is read.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# SINKS AND ARRIVALS
set macro_pins [dict create]
foreach {master pin_name domain} $macro_clock_pins {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        dict set macro_pins [get_full_name $cell]/$pin_name $domain
    }
}
set candidates [dict create]
foreach pin [all_registers -clock_pins] {
    dict set candidates [get_full_name $pin] $pin
}
dict for {name domain} $macro_pins {
    dict set candidates $name [get_pins $name]
}

set measured {}
foreach domain $domains {
    set clock [get_clocks -quiet $domain]
    if {![llength $clock]} {
        fail "$domain clock" "constraints/$mode.sdc defines no clock $domain"
    } elseif {![get_property $clock is_propagated]} {
        fail "$domain clock" "$domain is ideal, not propagated"
    } else {
        lappend measured $domain
        set reached($domain) [dict create]
        foreach group {registers macros controller} {
            set arrivals($domain,$group) {}
        }
    }
}

dict for {name pin} $candidates {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach domain $measured {
        if {$domain ni $clocks} continue
        dict set reached($domain) $name 1
        if {[llength $clocks] > 1} {
            fail "$domain sinks" "$name is clocked by [join [lsort $clocks] { and }]"
            continue
        }
        if {[regexp {^(DFFL|DHL|DLL)} [get_property [$pin instance] ref_name]]} {
            fail "$domain sinks" "$name is not a rising-edge sink, so its rise arrival is not its clock edge"
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "$domain sinks" "$name has no arrival ($arrival)"
            continue
        }
        if {[dict exists $tree($domain) $name]} {
            set group [expr {[dict exists $macro_pins $name] ? "macros" : "registers"}]
            lappend arrivals($domain,$group) [list $arrival $name]
        } elseif {[string match $controller($domain).* $name]} {
            # The controller's own flops run on the PLL clock ahead of its
            # gate and feed only the gate enable, so they stay out of the skew.
            lappend arrivals($domain,controller) [list $arrival $name]
        } else {
            fail "$domain sinks" "$name is clocked by $domain around the tree of $controller($domain)"
        }
    }
}

foreach domain $measured {
    set others {}
    dict for {name unused} $tree($domain) {
        if {![dict exists $candidates $name]} {
            lappend others $name
        } elseif {![dict exists $reached($domain) $name]} {
            fail "$domain sinks" "$name is on the tree of $controller($domain) but not timed by $domain in $mode"
        }
    }
    if {[llength $others]} {
        note "$domain tree also reaches [llength $others] pins that are not clock pins: [join [lrange $others 0 4] {, }]"
    }
}

# MACRO CLOCK PINS
dict for {name domain} $macro_pins {
    if {$domain ni $measured} continue
    if {[lsearch -exact -index 1 $arrivals($domain,macros) $name] < 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set driver [expr {[llength $net] && $net ne "NULL" ? "net [get_full_name $net]" : "no net"}]
        fail "$domain macro pins" "$name is not on the $domain tree ($driver)"
    }
}

# TABLES
set overruns {}
proc row {label entries} {
    if {![llength $entries]} {
        return [format "%-32s %6d %9s %9s %9s" $label 0 - - -]
    }
    set times [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%-32s %6d %9.1f %9.1f %9.1f" $label [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

foreach domain $measured {
    set sinks [lsort -real -index 0 [concat $arrivals($domain,registers) $arrivals($domain,macros)]]
    set output [get_pins $controller($domain).u_mux.u_mux/Y]
    note ""
    note "$domain in $mode at SS, parasitics: $parasitics"
    note "Arrivals are late rise arrivals in ps from the clock edge at the port, with its driving cell. Skew is their spread."
    note [format "%-32s %6s %9s %9s %9s" sinks count min max mean]
    note [row "controller output" [list [list [get_property $output arrival_max_rise] {}]]]
    note [row registers $arrivals($domain,registers)]
    note [row "macro clock pins" $arrivals($domain,macros)]
    note [row domain $sinks]
    note [row "controller flops, not in domain" $arrivals($domain,controller)]
    if {[llength $arrivals($domain,macros)] != $macros_per_domain} {
        fail "$domain macro pins" "[llength $arrivals($domain,macros)] macro clock pins on the tree, $macros_per_domain planned"
    }
    if {![llength $sinks]} {
        fail "$domain sinks" "no sink measured"
        continue
    }
    lassign [lindex $sinks 0] earliest earliest_pin
    lassign [lindex $sinks end] latest latest_pin
    set insertion $latest
    set skew [expr {$latest - $earliest}]
    note ""
    note [format "%-10s %9s %7s  %-6s %s" figure measured limit result sinks]
    foreach {figure value limit pin} [list insertion $insertion $insertion_limit "at $latest_pin" \
        skew $skew $skew_limit "from $earliest_pin to $latest_pin"] {
        set result [expr {$value <= $limit ? "PASS" : "FAIL"}]
        note [format "%-10s %9.1f %7.1f  %-6s %s" $figure $value $limit $result $pin]
        if {$result eq "FAIL"} {
            lappend overruns "$domain $figure" [format "%.1f ps against a limit of %.1f ps %s" $value $limit $pin]
        }
    }
    note "FIGURE ${domain}_${mode}_insertion_ps [format %.1f $insertion]"
    note "FIGURE ${domain}_${mode}_skew_ps [format %.1f $skew]"

    set listing [open $out/clock_tree.$mode.$domain.txt w]
    foreach entry [lreverse $sinks] {
        puts $listing [format "%9.1f %s" {*}$entry]
    }
    close $listing
}

note ""
foreach {item text} $overruns {
    fail $item $text
}
finish
