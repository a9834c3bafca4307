source flow/load.tcl
read_stage spares
source flow/timing.tcl

# TIE CELLS
# The register files' constant mask pins share one tie cell per constant in
# synthesis. Each load gets a tie cell of its own next to it instead of a
# net across the die.
set tag [regsub {VT$} [lindex $::env(VT_LIST) 0] {}]
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$tag/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$tag/L

# GLOBAL PLACEMENT
# A density above the 54% start leaves the placer room to pull timing
# paths together. The congestion estimate at this stage routes the two
# 3,000-sink clock nets as plain nets, which holds it near 1.02 whatever
# the placer does, so the routability target is set just above that and
# the placer stops inflating cells once real congestion is gone.
global_placement -timing_driven -routability_driven -density 0.65 \
    -routability_target_rc_metric 1.03

# SCAN CHAINS
# Chains are stitched on the global placement, by location, before repair.
source flow/stitch.tcl

# New buffers and tie cells join the supply nets.
global_connect

estimate_parasitics -placement
write_stage global_place
report_stage global_place
