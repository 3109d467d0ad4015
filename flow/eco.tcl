source flow/common.tcl
load_stage 15_detail_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports [file join $::env(BUILD) reports]

# TIMING ECO ON THE ROUTED BLOCK
# The last setup and hold misses after detailed routing are repaired on global-route parasitics,
# as in the routing stage, and judged before and after on parasitics extracted from the routed
# wires. Only new and resized cells may move, and only the nets whose pins changed or moved lose
# their wires and are routed again.

proc extracted_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file join $::env(BUILD) $name.spef]
    write_spef $spef
    if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

extracted_parasitics 16_eco_before
tee -file [file join $reports 16_eco_before.txt] {report_worst_slack -max}
tee -file [file join $reports 16_eco_before.txt] -append {report_worst_slack -min}
tee -file [file join $reports 16_eco_before.txt] -append {report_tns}

# Fill and decap give their room back to the new cells, and are placed again at the end.
set fillers {}
foreach vt $::env(FLOW_VT_LIST) {
    set tag [string map {VT ""} $vt]
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$tag
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        odb::dbInst_destroy $inst
    }
}
set before [snapshot]

# The resizer works on global-route parasitics, as in the routing stage, and the global route
# follows its changes incrementally.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_iterations 50
estimate_parasitics -global_routing
global_route -start_incremental

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 3
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Unchanged cells are locked while the new and resized ones are legalised.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement -max_displacement {50 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO [llength $changed] new, resized or moved cells, [dict size $touched] nets routed again"

global_route -end_incremental

# FILL AND ROUTE
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route \
    -output_drc [file join $reports 16_eco_drc.rpt] \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1

save_stage 16_eco
extracted_parasitics 16_eco_after
report_stage 16_eco {max min}
