source flow/common.tcl
load_stage 11_scan_stitch
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 5

# HOLD REPAIR
# The delay cells are kept out of synthesis and setup repair, and serve hold only.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# LEGALISATION
detailed_placement -max_displacement {500 400}

# SECOND ROUND
# Legalisation moves the hold buffers out of the crowded SRAM pin channels. On the frozen RTL that
# turned met setup into -42.7 ps at the ring macros' address pins and hold into -9.6 ps, so both
# repairs run once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 5
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement -max_displacement {500 400}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
save_stage 12_cts_repair
report_stage 12_cts_repair {max min}
