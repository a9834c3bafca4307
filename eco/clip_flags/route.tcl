source flow/load.tcl
source flow/signoff_timing.tcl
read_corner_libraries SS
read_db $build/$::env(STAGE_IN).odb
report_step read
set block [ord::get_db_block]
set stage $::env(STAGE_OUT)

# ROUTE OF THE CHANGED NETS
# The nets that the ECO changed have no wires and carry new guides; every
# other net keeps its wires, and the router moves them only where a new
# wire needs the room. The database holds the router's own wires as it
# wrote them: extraction, which orders them anew and drops the router's
# patches, runs only in sessions of its own.
set_routing_layers -signal M2-M7 -clock M5-M7
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
puts "eco: [llength $open] nets to route"
# The router's first pass visits the whole block even for a few nets (30
# minutes on the patch), so a stage with nothing to route copies the
# database and writes an empty marker report.
if {[llength $open]} {
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
} else {
    close [open $reports/$stage.drc.rpt w]
}
report_step detailed_route

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "eco: [$net getName] has no wires"
        incr unrouted
    }
}
write_stage $stage
if {$unrouted} {
    error "eco: $unrouted nets have no wires"
}

# The router's report lists each marker that it left.
set drc [open $reports/$stage.drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
puts "eco: $markers router markers"
if {$markers} {
    error "eco: $markers router markers remain"
}
