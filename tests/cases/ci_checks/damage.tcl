set build $::env(BUILD_DIR)
set out $::env(BAD_DIR)
file mkdir $out

read_db $build/global_place.odb
set block [ord::get_db_block]

# MACRO PUSHED OUT OF THE CORE
set macro [$block findInst u_capture_mem.macro_4]
$macro setPlacementStatus PLACED
$macro setLocation 0 0
$macro setPlacementStatus FIRM

# CELL CUT FROM ITS SUPPLY
set cell [lindex [$block getInsts] 100]
foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
    }
}

write_db $out/global_place.odb
