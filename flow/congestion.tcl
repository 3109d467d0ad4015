source flow/common.tcl
load_stage 9_detail_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# A trial global route, never saved, gives the overflow that detailed routing would face.
global_route -allow_congestion -congestion_report_file [file join $::env(BUILD) reports congestion.rpt]
