source flow/common.tcl
set reports [file join $::env(BUILD) reports]
file mkdir $reports [file join $::env(BUILD) logs]

# Extraction and the slack figures run in sessions of their own, so that no extracted RC is kept
# in the database that this stage writes. Each corner has a session, as in sign-off. The SS session
# extracts, and TT and FF then read its SPEF side by side.
proc timing_session {name corner libraries threads} {
    set ::env(ECO_TIMING_CORNER) $corner
    set ::env(ECO_TIMING_REPORT) [file join $::env(BUILD) reports ${name}_$corner.txt]
    set ::env(STD_LIBS) [string map [list _SS_ _${corner}_] $libraries]
    file delete $::env(ECO_TIMING_REPORT)
    set log [file join $::env(BUILD) logs ${name}_$corner.log]
    open "|openroad -no_init -no_splash -threads $threads -exit flow/eco_timing.tcl >& $log" w
}

proc routed_timing {stage} {
    set name 16_eco_$stage
    set saved [array get ::env]
    set ::env(ECO_TIMING_ODB) [file join $::env(BUILD) [expr {$stage eq "before" ? "15_detail_route" : "16_eco"}].odb]
    set ::env(ECO_TIMING_SPEF) [file join $::env(BUILD) $name.spef]
    file delete $::env(ECO_TIMING_SPEF)
    unset -nocomplain ::env(CORNERS)
    set libraries $::env(STD_LIBS)
    close [timing_session $name SS $libraries [thread_count]]
    set sessions [lmap corner {TT FF} {timing_session $name $corner $libraries [expr {max(1, [thread_count] / 2)}]}]
    foreach session $sessions {
        close $session
    }
    array unset ::env ECO_TIMING_*
    array set ::env $saved

    set figures [dict create]
    foreach corner {SS TT FF} {
        set report [file join $::env(BUILD) reports ${name}_$corner.txt]
        set text [expr {[file exists $report] ? [read_text $report] : ""}]
        foreach check {setup hold} {
            if {![regexp -line "^$corner $check worst (\\S+) total (\\S+) endpoints (\\d+)\$" $text -> worst total count]} {
                error "$report: no $check figures"
            }
            dict set figures $corner $check [list $worst $total $count]
        }
    }
    return $figures
}

proc cell_state {inst} {
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    list [$inst getLocation] [[$inst getMaster] getName] $nets
}

proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# TIMING BEFORE
set before_timing [routed_timing before]

# SETUP
load_stage 15_detail_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Unchanged nets keep their extracted RC through the repairs, and each net that the resizer changes
# or adds gets a Steiner estimate. The resizer's own global-route source needs guides that reach
# every pin, and the router's pin access has moved since the guides were written (RSZ-0074). A new
# global route does not help, since it leaves every routed net alone.
foreach scene {slow fast} {
    read_spef -corner $scene [file join $::env(BUILD) 16_eco_before.spef]
}
est::set_parasitics_src placement

# Fill and decap make room for the new cells, and are placed again before routing.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set wired {}
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
        lappend wired [$net getName]
    }
}

# REPAIR
global_route -start_incremental -allow_congestion
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# LEGALISATION
# Every cell that the repairs left alone is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange [cell_state $inst] 0 1]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {50 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The incremental global route drops the detailed wires of every net on a new, resized or moved
# cell and routes it again.
global_route -end_incremental -allow_congestion

# CHANGES
# A resized, added or moved cell takes every one of its nets along, a cell with a new
# connection only the nets of the pins that changed.
set added {}
set resized {}
set moved {}
set rewired {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    if {![dict exists $before $name]} {
        lappend added $name
    } else {
        lassign [dict get $before $name] location master nets
        lassign [cell_state $inst] location_now master_now nets_now
        if {$master ne $master_now} {
            lappend resized $name
            set nets {}
        } elseif {$location ne $location_now} {
            lappend moved $name
            set nets {}
        } elseif {$nets ne $nets_now} {
            lappend rewired $name
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] old $nets {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net] && ($old eq "" || $old ne [$net getName])} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed [llength [lmap name [dict keys $before] {if {[$block findInst $name] ne "NULL"} continue; set name}]]

# Nets of changed cells that still hold wires lose them here, in case the global route kept one.
# A net counted on no changed cell was taken up by the global route.
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set pulled {}
foreach name $wired {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        if {$net ne "NULL" && ![dict exists $changed_nets $name]} {
            lappend pulled $name
        }
    }
}
set unwired 0
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL"} {
        incr unwired
    }
}
puts "ECO: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $rewired] with new connections, $removed removed"
puts "ECO: $unwired nets to route, of which [llength $pulled] on no changed cell: [lrange $pulled 0 9]"

# FILL AND ROUTE
# Fill comes in every Vt that the database holds, since the placer wants fill of each cell's own Vt
# beside it (DPL-0050 once SLVT cells are in).
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(DECAPx(10|6|4|2|1)|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose


# The incremental route computes access points only for the pins of the nets that it was given.
# When it rips up an unchanged net beside a changed one, a pin of that net has none, and the router
# stops with DRT-1231 (R12: the SE pin of a scan flop). Routing again in the same session then left
# 712 violations on R12, so each attempt is a session of its own (flow/eco_route.tcl) that starts
# from the database written here, with the wires of every net named so far by DRT-1231 removed, up
# to ECO_ROUTE_ATTEMPTS times.
set preroute [file join $::env(BUILD) 16_eco_preroute.odb]
write_db $preroute
set drc [file join $reports 16_eco_drc.rpt]
set cleared_file [file join $reports 16_eco_cleared.txt]
set result_file [file join $reports 16_eco_route.txt]
set cleared {}
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    set handle [open $cleared_file w]
    puts -nonewline $handle [join $cleared "\n"]
    close $handle
    file delete $drc $result_file
    set log [file join $::env(BUILD) logs 16_eco_route_$attempt.log]
    set ::env(ECO_ROUTE_DB) $preroute
    set ::env(ECO_ROUTE_CLEARED) $cleared_file
    set ::env(ECO_ROUTE_DRC) $drc
    set ::env(ECO_ROUTE_RESULT) $result_file
    set failed [catch {exec openroad -no_init -no_splash -threads [thread_count] -exit flow/eco_route.tcl >& $log} message]
    if {!$failed && [file exists $result_file]} {
        break
    }
    # Pin names keep their backslashes, as the database holds them, so they are taken by submatch.
    set found {}
    foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} [read_text $log]] {
        if {$pin ni $cleared && $pin ni $found} {
            lappend found $pin
        }
    }
    if {$attempt == $::env(ECO_ROUTE_ATTEMPTS) || ![llength $found]} {
        error "detailed route, attempt $attempt: no result (see $log): $message"
    }
    puts "ECO: attempt $attempt stopped at DRT-1231 on [join $found {, }]; their nets are routed again"
    set cleared [concat $cleared $found]
}
set route_seconds [expr {[clock seconds] - $start}]
if {![regexp -line {^violations (\d+)$} [read_text $result_file] -> violations] ||
    ![regexp -line {^unrouted (\d+)$} [read_text $result_file] -> unrouted]} {
    error "$result_file: no violation or unrouted count"
}
regexp -line {^unrouted_names (.*)$} [read_text $result_file] -> open_names

# TIMING AFTER
set after_timing [routed_timing after]

# SUMMARY
set report [file join $reports 16_eco.txt]
set handle [open $report w]
puts $handle [format "%-28s %d" "cells added" [llength $added]]
puts $handle [format "%-28s %d" "cells resized" [llength $resized]]
puts $handle [format "%-28s %d" "cells moved" [llength $moved]]
puts $handle [format "%-28s %d" "cells with new connections" [llength $rewired]]
puts $handle [format "%-28s %d" "cells removed" $removed]
puts $handle [format "%-28s %d" "nets to route" $unwired]
puts $handle [format "%-28s %d" "  on no changed cell" [llength $pulled]]
puts $handle [format "%-28s %d" "detailed route seconds" $route_seconds]
puts $handle [format "%-28s %d" "detailed route attempts" $attempt]
puts $handle [format "%-28s %d" "nets cleared after DRT-1231" [llength $cleared]]
puts $handle [format "%-28s %d" "route violations" $violations]
puts $handle [format "%-28s %d" "unrouted nets" $unrouted]
puts $handle ""
puts $handle [format "%-6s %-6s %10s %12s %9s %10s %12s %9s" corner check "WNS before" "TNS before" endpoints "WNS after" "TNS after" endpoints]
foreach corner {SS TT FF} {
    foreach check {setup hold} {
        lassign [dict get $before_timing $corner $check] worst total count
        lassign [dict get $after_timing $corner $check] worst_after total_after count_after
        puts $handle [format "%-6s %-6s %10.1f %12.1f %9d %10.1f %12.1f %9d" $corner $check $worst $total $count $worst_after $total_after $count_after]
    }
}
close $handle
puts [read_text $report]

if {$violations > 0} {
    error "detailed route left $violations violations (see $drc)"
}
if {$unrouted} {
    error "$unrouted nets have no wires after detailed route: $open_names"
}
