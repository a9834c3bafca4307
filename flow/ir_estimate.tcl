source flow/load.tcl
read_stage place
source flow/timing.tcl
estimate_parasitics -placement

# POWER
# Activity is the timer's default propagation from the inputs, so this is an
# estimate ahead of the workload's own activity. Each register file counts
# 2 mW, as the specification's drop limit does.
set_power_activity -input -activity 0.2
report_power > $reports/ir.power.txt
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.002
    }
}

# STATIC DROP
# The block is fed on its M7 straps from bumps 50 um apart, as at the top.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type BUMPS -voltage_file $reports/ir.$net.voltage.csv
}
