source flow/common.tcl
load_stage 12_cts_repair
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_wire_parasitics
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# SCAN ENABLE
# Functional mode holds scan enable constant, so only this mode buffers its net.
repair_design

# SHIFT HOLD REPAIR
# Chain links run from one flop's output straight into the next flop's scan input, and the four trees
# meet on one test clock, so shift needs hold repair of its own. The functional mode holds scan
# enable low, so these delay cells sit on paths that it does not time.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

# LEGALISATION
detailed_placement -max_displacement {500 400}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
save_stage 13_shift_repair
report_stage 13_shift_repair {max min}
