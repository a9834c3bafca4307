source flow/load.tcl
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
read_stage [expr {[info exists ::env(CI_STAGE)] ? $::env(CI_STAGE) : "global_place"}]
source $platform/setRC.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS OF ONE MODE
# A name that matches nothing shows as an STA-036x warning in the log,
# which the make target turns into a failure.
set mode $::env(MODE)
read_sdc $constraints/$mode.sdc
check_setup -verbose -unconstrained_endpoints > $reports/ci.$mode.check_setup.txt
set file [open $reports/ci.$mode.check_setup.txt]
set lines [split [read $file] "\n"]
close $file

# An endpoint whose register clock is held constant in this mode (a stopped
# clock) is not timed here by design. Every other one fails.
set stopped 0
foreach line $lines {
    if {[regexp {^\s+([^/\s]+)$} $line -> port]} {
        lappend failures "$mode: unconstrained output $port"
        continue
    }
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> instance pin]} {
        continue
    }
    set clock_pin [get_pins -quiet [list $instance/CLK $instance/wclk]]
    if {[llength $clock_pin] && [sta::pin_sim_logic_value [lindex $clock_pin 0]] in {0 1}} {
        incr stopped
        continue
    }
    lappend failures "$mode: unconstrained endpoint $instance/$pin"
}
puts "$mode: $stopped endpoints on stopped clocks"

# MACROS
# Each macro is fixed, inside the core and clear of every other macro.
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach {other other_box} $placed {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend placed $name $box
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and both nets pass
# the grid check. Cells are not on their rows yet at global placement, so
# the grid is checked as at the floorplan, shapes and macro pins.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend failures "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

set report [open $reports/ci.$mode.txt w]
foreach failure $failures {
    puts $report "FAIL $failure"
    puts "FAIL $failure"
}
close $report
if {[llength $failures]} {
    error "[llength $failures] CI checks failed"
}
puts "CI checks passed: $mode constraints, macro placement, supplies"
