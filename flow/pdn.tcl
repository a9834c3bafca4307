source flow/load.tcl
read_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 straps take the rails up every
# 5.4 um, and M6 and M7 spread the current, with the block's supply pins on
# the M7 straps. Signals keep M1 to M7 apart from these straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array between M6 and M7 puts cuts 34 nm apart, under the
# 45 nm that the rule deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# The register files have VDD and VSS as M4 stripes across their width.
# The core's M5 straps cross every macro, and this grid drops vias from them
# onto the stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
