source flow/load.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set tag [string tolower $corner]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)

# LIBRARIES
# One corner a session, since with two corners loaded the fast view takes
# the slow corner's clock-to-output times.
read_corner_libraries $corner
read_db $build/final/midge_dpd.odb
read_spef $build/final/midge_dpd.spef

# CONSTRAINTS
# The hand-off constraints of the mode without their driving cells, because
# write_timing_model counts the clock port's driver into every arc. The top
# level puts its own drivers in front of the model. The parasitics are read
# again after them, so that the constraints' loads reach every net.
set source [open $views/midge_dpd_${mode}_${tag}.sdc]
set text [read $source]
close $source
set undriven [open $work/${mode}_${tag}.undriven.sdc w]
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $undriven $line
    }
}
close $undriven
read_sdc $work/${mode}_${tag}.undriven.sdc
read_spef $build/final/midge_dpd.spef

# TIMING MODEL
write_timing_model -library_name midge_dpd_${mode}_${tag} -cell_name midge_dpd $views/midge_dpd_${mode}_${tag}.lib
