source flow/load.tcl
source flow/corners.tcl
read_corner_stage eco
set final $build/final
file mkdir $final

# FILL
# The rows are filled again as release 1.1 was, around the ECO's cells.
set fillers {}
foreach vt $::env(VT_LIST) {
    set tag [regsub {VT$} $vt {}]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose -report_file_name $reports/final.check.txt
global_connect

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $final/midge_dpd.odb
write_def $final/midge_dpd.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final/midge_dpd.v
write_verilog -include_pwr_gnd $final/midge_dpd.pg.v
write_abstract_lef -bloat_occupied_layers $final/midge_dpd.lef

# PARASITICS AND TIMING
# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics. Extraction does not annotate the timer, so the SPEF is read
# back, once for each corner.
source flow/signoff_timing.tcl
set_via_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/midge_dpd.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final/midge_dpd.spef
}
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# The SDC's loads come after the clock arrivals that its port budgets read,
# so the parasitics are read again to reach every net.
foreach corner {ss ff} {
    read_spef -corner $corner $final/midge_dpd.spef
}
report_stage final
report_corners final
report_clock_skew -digits 1 > $reports/final.skew.txt
report_power -corner ss > $reports/final.power.txt
sta::redirect_file_begin $reports/final.area.txt
report_design_area
sta::redirect_file_end

# The flow's session above times func with the scan enable free. The
# figures that compare with sign-off come from one session for each mode
# and corner.
time_modes $final/midge_dpd.odb $final/midge_dpd.spef $reports/final_modes
