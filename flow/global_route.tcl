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

# REPAIR ON ROUTED PARASITICS
# The global routes give longer wires than the placement estimate, so setup and hold are repaired
# again, and the changed nets are routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
# Run R10 left 88 pins over the 320 ps slew limit at SS on extracted wires, where this repair had
# seen none on the global routes, so it keeps a fifth of the limit in hand.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 3
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
detailed_placement -max_displacement {500 400}
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $reports 14_congestion_incremental.rpt]

# REPORTS
estimate_parasitics -global_routing
save_stage 14_global_route
report_stage 14_global_route {max min}
