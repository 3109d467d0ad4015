source flow/common.tcl
load_stage 14_global_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# FILL
# Decap and filler cells go in before detailed routing, so that the router sees their M1 shapes.
set fillers {}
foreach vt $::env(FLOW_VT_LIST) {
    set tag [string map {VT ""} $vt]
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$tag
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
set reports [file join $::env(BUILD) reports]
detailed_route \
    -output_drc [file join $reports 15_route_drc.rpt] \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1

save_stage 15_detail_route
