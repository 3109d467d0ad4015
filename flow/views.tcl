source flow/common.tcl
load_stage final
set ::clock_tree_built 1
set design $::env(DESIGN)
set handoff [file join $::env(BUILD) handoff]
file mkdir $handoff
set corner $::env(VIEW_CORNER)

# With several corners loaded, the fast model takes the slow clock-to-output delays.
if {[llength [get_scenes *]] != 1} {
    error "views: [llength [get_scenes *]] corners loaded, the $corner views need exactly one"
}

# PARASITICS
# The kit's extraction rules hold a single process model, which every corner takes. A mode's session
# reads the SPEF that its corner's session wrote.
set spef [file join $handoff ${design}_$corner.spef]
if {![info exists ::env(VIEW_SDC)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
    if {![file exists $spef]} {
        error "views: nothing extracted from [file join $::env(BUILD) final.odb], which must be routed"
    }
}
read_spef $spef

# Clock arrival at a register's clock pin from the rising edge at its port, early (min) or late (max)
proc clock_arrival {pin side} {
    set times {}
    set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        lappend times [sta::time_sta_ui [[$paths next] arrival]]
    }
    $paths finish
    if {![llength $times]} {
        error "views: no clock reaches $pin"
    }
    return [tcl::mathfunc::$side {*}$times]
}

# CONSTRAINTS FOR INTEGRATION
# The chip reads the block through its Liberty model, which has no inner pins. A port delay that counts
# from a register's clock pin (at_mean_arrival) is therefore written from the clock port, with that
# pin's arrival at this corner added, late to -max and early to -min delays as the timer takes them.
# Constraints on inner pins, cells and library cells are inside the model and are left out.
if {[info exists ::env(VIEW_SDC)]} {
    set mode [file rootname [file tail $::env(VIEW_SDC)]]
    read_constraints $::env(VIEW_SDC)
    # Arrivals are searched before the clock pins' paths are read.
    report_worst_slack -max
    set resolved [file join $::env(BUILD) reports views_${mode}_resolved.sdc]
    write_sdc -no_timestamp $resolved
    set kept {}
    set dropped 0
    foreach command [split [string map {"\\\n" " "} [read_text $resolved]] "\n"] {
        set command [regsub -all {\s+} [string trim $command] " "]
        if {$command eq "" || [string match "#*" $command] || [string match "current_design *" $command]} {
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
                 $command -> kind value options pin ports]} {
            set arrival [clock_arrival $pin [expr {[string match "*-max*" $options] ? "max" : "min"}]]
            set value [expr {$kind eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            lappend kept [format "%s %.1f %s%s" $kind $value $options $ports]
        } elseif {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path) .*get_(ports|clocks)} $command]} {
            # An exception that write_sdc merged for ports and inner objects keeps its ports.
            set outer [regsub -all {\s*\[get_(pins|cells|nets) \{[^\}]*\}\]} $command ""]
            if {[regexp {\[list\s*\]|-(rise_|fall_)?(from|to|through)\s+(-|[-0-9.]+$)} $outer]} {
                incr dropped
            } else {
                lappend kept $outer
            }
        } elseif {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $command]} {
            incr dropped
        } else {
            lappend kept $command
        }
    }
    set handle [open [file join $handoff ${design}_$mode.sdc] w]
    puts $handle "# $mode mode of $design at its ports, written by flow/views.tcl from $::env(VIEW_SDC) on the"
    puts $handle "# routed block at the $corner corner. Register clock arrivals are folded into the port delays, and"
    puts $handle "# $dropped constraints on inner pins and cells are left to the timing model."
    puts $handle [join $kept "\n"]
    close $handle
    exit
}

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
