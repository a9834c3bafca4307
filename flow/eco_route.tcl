source flow/load.tcl
source flow/signoff_timing.tcl
read_corner_libraries SS
read_db $build/$::env(STAGE_IN).odb
report_step read
set block [ord::get_db_block]
set stage $::env(STAGE_OUT)

# ROUTE OF THE CHANGED NETS
# Shared by every ECO on a routed block. The nets that the ECO changed have
# no wires and carry new guides; every
# other net keeps its wires, and the router moves them only where a new
# wire needs the room. The database holds the router's own wires as it
# wrote them: extraction, which orders them anew and drops the router's
# patches, runs only in sessions of its own.
set_routing_layers -signal M2-M7 -clock M5-M7

# PIN ACCESS
# The router can stop with DRT-1231 on a pin of a net that it was not asked
# to route, when a neighbour's new wires leave the pin no access point. The
# make target then starts the route again from the stage's database, with
# the net of each such pin in the clear file, and that net loses its wires
# and is routed with the rest.
if {[info exists ::env(CLEAR_FILE)] && [file exists $::env(CLEAR_FILE)]} {
    set list [open $::env(CLEAR_FILE)]
    foreach name [split [string trim [read $list]] \n] {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance for the pin $name"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: [$net getName] cleared for the pin $name"
        }
    }
    close $list
}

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
