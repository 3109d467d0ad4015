source flow/common.tcl
read_db $::env(ECO_TIMING_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# EXTRACTION
# The cut layers take the platform's via resistances, which the technology LEF leaves out.
if {![file exists $::env(ECO_TIMING_SPEF)]} {
    foreach line [split [read_text $::env(PLATFORM_DIR)/setRC.tcl] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
            [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_TIMING_SPEF)
}
read_spef $::env(ECO_TIMING_SPEF)

# SLACK
set handle [open $::env(ECO_TIMING_REPORT) w]
# The worst slack is the block's own, met or not; the total and the count are over the endpoints
# that miss.
foreach {delay check} {max setup min hold} {
    set worst [worst_slack -$delay]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr count
    }
    puts $handle [format "%s %s worst %.1f total %.1f endpoints %d" $::env(ECO_TIMING_CORNER) $check $worst $total $count]
}
close $handle
