source flow/load.tcl
source flow/corners.tcl
read_corner_stage place
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
# The tree builder crashed placing dummy loads (signal 11 in placeDummyCell),
# so it balances without them.
set tree_args {-root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL} -sink_clustering_enable
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr full -dont_use_dummy_load}
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

source flow/cts_procs.tcl

# CONTROLLERS
# Each controller stands at its clock pin, a few rows inside the edge, so
# that no unbuffered port wire comes before it and its tree starts there.
foreach {prefix port} {u_occ_tx clk_tx u_occ_trn clk_trn u_occ_fab clk_fab} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [$box xMin]
    set y [expr {[$box yMin] < [$core yMin] ? [$core yMin] + round(3.0 * $dbu) : [$core yMax] - round(3.0 * $dbu)}]
    move_controller $prefix $x $y
}
detailed_placement

# RING GATE TREES
# The eight weight-ring gates of clk_trn stand beside the trn controller,
# at the root of the trn tree, so that each ring's tree starts where the
# register tree does. Their trees are built first, in a session of their
# own, since the tree builder stops (CTS-0065) when it is run twice in one.
# Long-wire repair waits for the register trees, since here it would buffer
# the unbuilt trn_clock net.
set ring_nets [net_names u_trn_engine.*ring_clk]
lassign [[$block findInst u_occ_trn.u_mux.u_mux] getLocation] root_x root_y
foreach net_name $ring_nets {
    set gate [[[$block findNet $net_name] getFirstOutput] getInst]
    $gate setLocation $root_x $root_y
    $gate setPlacementStatus PLACED
}
detailed_placement

# The controllers and ring gates are fixed where they stand, since the
# tree builder would otherwise move each tree's driver to the tree's root.
foreach inst [$block getInsts] {
    if {[regexp {^u_occ_(tx|trn|fab)\.} [$inst getName]] || [string match *ring_gate* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
clock_tree_synthesis {*}$tree_args -clk_nets [join $ring_nets " "]
write_stage cts_rings
