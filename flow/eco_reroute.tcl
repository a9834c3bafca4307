source flow/load.tcl
source flow/corners.tcl
source flow/signoff_timing.tcl
read_corner_stage eco/placed
report_step read
set block [ord::get_db_block]
set eco $build/eco

# FULL REROUTE
# The placed database holds the ECO's cells and the global routes of every
# net, from before any net was held, so every signal wire is destroyed and
# the block is routed again from its guides, as the first detailed route was.
set_routing_layers -signal M2-M7 -clock M5-M7
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $destroyed signal wires destroyed"
detailed_route -output_drc $reports/eco_routed.drc.rpt -verbose 1
write_stage eco_routed
report_step detailed_route

set drc [open $reports/eco_routed.drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
puts "eco: $markers router markers"
if {$markers} {
    error "eco: $markers router markers remain"
}

