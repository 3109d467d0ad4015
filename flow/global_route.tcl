source flow/common.tcl
load_stage 13_shift_repair
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# ROUTING RESOURCES
# M2 and M3 carry the cells' pin access, and the power rails and straps take part of M2, M7 and M8.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# GLOBAL ROUTE
pin_access
set reports [file join $::env(BUILD) reports]
global_route -congestion_iterations 50 -congestion_report_file [file join $reports 14_congestion.rpt] -verbose

# REPORTS
estimate_parasitics -global_routing
save_stage 14_global_route
report_stage 14_global_route {max min}
