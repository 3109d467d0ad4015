source flow/common.tcl
load_stage $::env(VT_SWAP_FROM)
set ::clock_tree_built 1
set reports [file join $::env(BUILD) reports]
file mkdir $reports

# EXTRACTION
# The routed block is timed at SS on its own extraction, which gives sign-off's figures. Repair at
# global route kept 20% of the slew limit in hand, yet the routed wires of R12 left 11 pins on two
# nets up to 19 ps over the 320 ps limit at SS. Extraction reorders the wires in the database, and
# a database saved after it streamed 84,000 more M1-M2 vias than its DEF held, so it runs in a
# session of its own that writes only the SPEF.
set spef [file join $::env(BUILD) 17_vt_swap.spef]
if {[info exists ::env(VT_SWAP_EXTRACT)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
    exit
}
file delete $spef
set log [file join $::env(BUILD) logs 17_vt_swap_extract.log]
exec env VT_SWAP_EXTRACT=1 openroad -no_init -no_splash -threads [thread_count] -exit flow/vt_swap.tcl >& $log
if {![file exists $spef]} {
    error "vt_swap: the extraction session wrote no SPEF (see $log)"
}
read_constraints $::env(SDC_FILE)
read_spef $spef

# Pins over a slew limit, from the timer's report
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
            if {![dict exists $pins $pin]} {
                dict set pins $pin [list $limit $slew]
            }
        }
    }
    return $pins
}

proc worst_hold {} {
    sta::redirect_string_begin
    report_worst_slack -min -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {worst slack(?: min| max)? ([-0-9.]+)} $text -> slack]} {
        error "vt_swap: no hold slack in '$text'"
    }
    return $slack
}

# DRIVER VT SWAP
# Every pin over the limit less VT_SWAP_MARGIN percent has its net's driver moved to SLVT. The three
# Vt flavours share footprint and pin shapes, so the routing stays as it is.
set limit [expr {320.0 * (1.0 - $::env(VT_SWAP_MARGIN) / 100.0)}]
set before [slew_violators]
set hold_before [worst_hold]
set_max_transition $limit [current_design]
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach pin [dict keys [slew_violators]] {
        set object [get_pins -quiet $pin]
        if {![llength $object]} {
            error "vt_swap: the report's pin $pin is not in the design"
        }
        if {[get_property $object direction] eq "output"} {
            set driver $object
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"]
        }
        foreach cell [get_cells -quiet -of_objects $driver] {
            dict set drivers [get_full_name $cell] [get_property $cell ref_name]
        }
    }
    set count 0
    dict for {cell master} $drivers {
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
            continue
        }
        if {![llength [get_lib_cells -quiet */$faster]]} {
            continue
        }
        replace_cell $cell $faster
        lappend swapped [list $cell $master $faster]
        incr count
    }
    if {!$count} {
        break
    }
}
# The design limit goes back to the Liberty limit of 320 ps for the check after the swaps
set_max_transition 320 [current_design]
set after [slew_violators]
set hold_after [worst_hold]

# REPORT
set handle [open [file join $reports 17_vt_swap.txt] w]
puts $handle [format "pins over the limit before  %d" [dict size $before]]
dict for {pin figures} $before {
    puts $handle [format "  %-50s %s ps, limit %s ps" $pin [lindex $figures 1] [lindex $figures 0]]
}
puts $handle [format "cells moved to SLVT         %d (margin %s%%, limit %.1f ps)" [llength $swapped] $::env(VT_SWAP_MARGIN) $limit]
foreach item $swapped {
    puts $handle [format "  %-50s %s -> %s" {*}$item]
}
puts $handle [format "pins over the limit after   %d" [dict size $after]]
dict for {pin figures} $after {
    puts $handle [format "  %-50s %s ps, limit %s ps" $pin [lindex $figures 1] [lindex $figures 0]]
}
puts $handle [format "worst hold at SS            %s ps before, %s ps after" $hold_before $hold_after]
close $handle
puts [read_text [file join $reports 17_vt_swap.txt]]

if {[dict size $after]} {
    error "vt_swap: [dict size $after] pins stay over the slew limit at SS"
}
save_stage 17_vt_swap
