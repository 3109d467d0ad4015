source flow/common.tcl
load_stage 7_global_place
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(BUFFER_CELL) 0]

# ELECTRICAL REPAIR
repair_design
repair_tie_fanout -separation 2 [lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]

estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 3

estimate_parasitics -placement
save_stage 8_repair
report_stage 8_repair
