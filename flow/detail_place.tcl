source flow/common.tcl
load_stage 8_repair
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# LEGALISATION
# Repair buffers at SRAM pins start deep inside the row, so the search reaches beyond the macro height.
detailed_placement -max_displacement {500 400}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
check_constraints 9_detail_place
save_stage 9_detail_place
report_stage 9_detail_place
