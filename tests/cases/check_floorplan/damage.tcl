set build $::env(BUILD_DIR)
set out $::env(BAD_DIR)
file mkdir $out

# EXTRA AREA AT THE FLOORPLAN, SPARES INCLUDED
read_db $build/spares.odb
set block [ord::get_db_block]
set filler [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 4000} {incr index} {
    odb::dbInst_create $block $filler extra_area_$index
}
write_db $out/spares.odb
