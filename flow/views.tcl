source flow/common.tcl
load_stage final
set ::clock_tree_built 1
set design $::env(DESIGN)
set handoff [file join $::env(BUILD) handoff]
file mkdir $handoff

# CONSTRAINTS
# A session without a corner writes one mode's constraints, resolved, for the integration.
if {![info exists ::env(VIEW_CORNER)]} {
    read_constraints $::env(VIEW_SDC)
    write_sdc -no_timestamp [file join $handoff ${design}_[file rootname [file tail $::env(VIEW_SDC)]].sdc]
    exit
}
set corner $::env(VIEW_CORNER)

# With several corners loaded, the fast model takes the slow clock-to-output delays.
if {[llength [get_scenes *]] != 1} {
    error "views: [llength [get_scenes *]] corners loaded, the $corner views need exactly one"
}

# PARASITICS
# The kit's extraction rules hold a single process model, which every corner takes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set spef [file join $handoff ${design}_$corner.spef]
write_spef $spef
if {![file exists $spef]} {
    error "views: nothing extracted from [file join $::env(BUILD) final.odb], which must be routed"
}
read_spef $spef

# TIMING MODEL
# write_timing_model adds a port's driving cell to every arc, the clock port's too, so the model
# is written from the functional constraints without set_driving_cell. It sets the output loads
# aside, but each net keeps the reduced wire model that it was first timed with, load included,
# and the output arcs would count set_load twice (93 ps on fab_out_valid at SS), so set_load goes too.
regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} [read_text $::env(SDC_FILE)] "" constraints
set model_sdc [file join $::env(BUILD) reports views_$corner.sdc]
set handle [open $model_sdc w]
puts $handle $constraints
close $handle
read_constraints $model_sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $handoff ${design}_$corner.lib]
