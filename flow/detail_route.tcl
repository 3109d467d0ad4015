source flow/common.tcl
load_stage 14_global_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
set reports [file join $::env(BUILD) reports]
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file join $reports 15_route_drc.rpt] \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1

save_stage 15_detail_route
