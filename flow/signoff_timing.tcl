# Cut resistances are taken from the kit's setRC.tcl, since its technology
# LEF gives none and extraction would otherwise take every via as 0 ohm.
# Wires follow the extraction rules, so the file's wire values are not used.
proc set_via_resistance {} {
    global platform
    set rc [open $platform/setRC.tcl]
    foreach line [split [read $rc] \n] {
        if {[regexp {^\s*set_layer_rc -via } $line]} {
            eval $line
        }
    }
    close $rc
}

# Times each mode at each corner in a session of its own on the given
# database and parasitics, as sign-off does, and prints the worst slack.
# A session that fails stops the stage.
proc time_modes {database parasitics reports} {
    file mkdir $reports
    set ::env(TIMING_DB) $database
    set ::env(TIMING_SPEF) $parasitics
    set ::env(TIMING_REPORTS) $reports
    set failed {}
    foreach corner {SS FF TT} {
        set sessions {}
        foreach mode {func shift capture} {
            set ::env(MODE) $mode
            set ::env(CORNER) $corner
            dict set sessions $mode.$corner [open "|openroad -exit -no_init -no_splash -threads $::env(THREADS) \
                flow/signoff_sta.tcl > $reports/$mode.$corner.log 2>@1" w]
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
    foreach mode {func shift capture} {
        foreach corner {SS FF TT} {
            set summary [open $reports/$mode.$corner.slack.txt]
            puts -nonewline [read $summary]
            close $summary
        }
    }
}

# Wall time since the previous step, and the session's memory.
set step_start [clock seconds]
proc report_step {name} {
    global step_start
    set status [open /proc/self/status]
    regexp {VmRSS:\s+(\d+)} [set text [read $status]] -> resident
    regexp {VmHWM:\s+(\d+)} $text -> peak
    close $status
    puts [format "step %-24s %6d s  %6.1f GB now  %6.1f GB peak" $name [expr {[clock seconds] - $step_start}] \
        [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
    set step_start [clock seconds]
}
