set build $::env(BUILD_DIR)
set out $::env(BAD_DIR)

read_db $build/global_place.odb
set block [ord::get_db_block]

# COEFFICIENT MACRO TURNED OVER ONTO ITS NEIGHBOUR
set macro [$block findInst u_coeff_mem.macro_2]
set neighbour [[$block findInst u_coeff_mem.macro_1] getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation [expr {[$neighbour xMin] + 2000}] [$neighbour yMin]

# WEST PIN MOVED TO THE NORTH EDGE
set pin [lindex [[$block findBTerm {s_axis_tdata[0]}] getBPins] 0]
set die [$block getDieArea]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 48}] [expr {[$die xMax] / 2 + 24}] [$die yMax]

write_db $out/global_place.odb
