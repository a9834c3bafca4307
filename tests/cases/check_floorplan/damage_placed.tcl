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

# SPARE ISLAND MOVED INTO THE HALO OF A CAPTURE MACRO
set box [[$block findInst u_capture_mem.macro_1] getBBox]
set x [expr {[$box xMin] - 600}]
foreach inst [$block getInsts] {
    if {[string match spare_r2c3_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {[$box yMax] - 2700}]
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
}

# SPARE GATE REMOVED FROM ITS ISLAND
set spare [$block findInst spare_r0c0_xor2]
$spare setDoNotTouch 0
foreach net {spare_r0c0_lo spare_r0c0_hi} {
    [$block findNet $net] setDoNotTouch 0
}
odb::dbInst_destroy $spare

# SPARE INPUT CUT FROM ITS TIE
[$block findNet spare_r1c1_hi] setDoNotTouch 0
[$block findInst spare_r1c1_nand2] setDoNotTouch 0
[[$block findInst spare_r1c1_nand2] findITerm A] disconnect

write_db $out/global_place.odb
