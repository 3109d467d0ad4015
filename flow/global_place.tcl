source flow/common.tcl
load_stage 6_pdn
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# MACRO LEGALITY
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set far [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
            && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            error "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# PLACEMENT
# Timing-driven placement repairs the whole netlist at every weighting step, which took over twenty
# minutes at this size, so timing is left to the repair stage.
global_placement -density $::env(PLACE_DENSITY) -routability_driven

check_constraints 7_global_place
estimate_parasitics -placement
save_stage 7_global_place
report_stage 7_global_place
