source flow/load.tcl
source flow/corners.tcl
read_corner_stage $::env(ESTIMATE_STAGE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route

# The global router takes only the nets without wires, so the estimate
# holds the changed nets alone. It writes one file per corner, with the
# corner in its name; the layer RC is the same at SS and FF.
set spef $::env(ESTIMATE_SPEF)
estimate_parasitics -global_routing -spef_file $spef
set base [file rootname $spef]
file rename -force ${base}_ss.spef $spef
file delete ${base}_ff.spef
