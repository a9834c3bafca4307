source flow/load.tcl
read_libraries
read_verilog $build/synth.v
link_design midge_dpd
set block [ord::get_db_block]

# NON-SCAN FLOPS
# Flops clocked straight from a clock port sit ahead of the clock
# controllers and cannot be shifted. Reset synchronizers stay plain so that
# scan never drives a reset. The pulse-count segment already shifts on
# clk_shift through its own logic, and a flush of zeros must leave its
# default counts, which an inverting scan path would not.
set pll_ports {clk_tx clk_trn clk_fab}
set reset_sync_pattern {u_reset_*}
set segment_pattern {u_occ_config.*}

proc scan_exempt {inst} {
    global pll_ports reset_sync_pattern segment_pattern
    if {[string match $reset_sync_pattern [$inst getName]]} {
        return "reset synchronizer"
    }
    if {[string match $segment_pattern [$inst getName]]} {
        return "pulse-count segment, shifted by its own logic"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
        foreach bterm [$clock getBTerms] {
            if {[$bterm getName] in $pll_ports} {
                return "before the clock controller"
            }
        }
    }
    return ""
}

# SCAN REPLACEMENT
# scan_replace crashes on this kit, so each DFFHQN is swapped for the SDFH of
# the same drive and threshold voltage by hand. SDFH gives QN, like the flop
# it replaces. The scan input holds the flop's own state until the chains
# are stitched.
# Every SE pin takes the net of the scan-enable gate, test_se qualified by
# test_mode, so that test_se has no effect in func.
set gate [$block findInst u_scan_enable]
if {$gate eq "NULL"} {
    error "no scan-enable gate u_scan_enable in the netlist"
}
set scan_enable [[$gate findITerm Y] getNet]
if {$scan_enable eq "NULL"} {
    error "the scan-enable gate drives no net"
}
set db [ord::get_db]
set replaced 0
set exempt {}
set domains [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive tag]} {
        continue
    }
    set reason [scan_exempt $inst]
    if {$reason ne ""} {
        lappend exempt [list [$inst getName] $master $reason]
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $output
    dict incr domains [$clock getName]
    incr replaced
}

# REPORT
set report [open $reports/scan.txt w]
puts $report "scan flops $replaced"
puts $report "non-scan flops [llength $exempt]"
puts $report ""
puts $report "scan flops by clock net"
foreach {net count} [dict get $domains] {
    puts $report [format "  %-50s %6d" $net $count]
}
puts $report ""
puts $report "non-scan flops"
foreach entry $exempt {
    puts $report [format "  %-60s %-28s %s" {*}$entry]
}
close $report
puts "scan flops $replaced, non-scan flops [llength $exempt]"

write_verilog $build/scan.v
write_stage scan
