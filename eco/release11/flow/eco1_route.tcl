source flow/common.tcl
set reports [file join $::env(BUILD) reports]
set logs [file join $::env(BUILD) logs]
file mkdir $reports $logs

proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# ONE ATTEMPT
# Each detailed-route attempt is a session of its own that starts from the placed database. The
# wires of the nets on pins that an earlier attempt stopped at with DRT-1231 are removed first,
# because the incremental route computes access points only for the pins of the nets it was given.
if {[info exists ::env(ECO1_ROUTE_ATTEMPT)]} {
    read_db $::env(ECO1_PLACED)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
    set block [ord::get_db_block]
    foreach pin [split [string trim [read_text $::env(ECO1_CLEARED)]] "\n"] {
        if {$pin eq ""} {
            continue
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1 route: pin $pin is not in the database"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "ECO1 ROUTE: [$net getName] on $pin is routed again"
        }
    }
    detailed_route -output_drc $::env(ECO1_DRC) -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
    set violations [detailed_route_num_drvs]
    set open {}
    foreach net [$block getNets] {
        if {[signal_net $net] && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    write_db $::env(ECO1_ROUTED)
    set handle [open $::env(ECO1_RESULT) w]
    puts $handle "violations $violations"
    puts $handle "unrouted [llength $open]"
    puts $handle "unrouted_names [lrange $open 0 9]"
    close $handle
    exit
}

# ATTEMPTS
set drc [file join $reports eco1_route_drc.rpt]
set cleared_file [file join $reports eco1_route_cleared.txt]
set result_file [file join $reports eco1_route_result.txt]
set cleared {}
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    set handle [open $cleared_file w]
    puts -nonewline $handle [join $cleared "\n"]
    close $handle
    file delete $drc $result_file
    set log [file join $logs eco1_route_$attempt.log]
    set ::env(ECO1_ROUTE_ATTEMPT) $attempt
    set ::env(ECO1_CLEARED) $cleared_file
    set ::env(ECO1_DRC) $drc
    set ::env(ECO1_RESULT) $result_file
    set failed [catch {exec openroad -no_init -no_splash -threads [thread_count] -exit flow/eco1_route.tcl >& $log} message]
    if {!$failed && [file exists $result_file]} {
        break
    }
    set found {}
    foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} [read_text $log]] {
        if {$pin ni $cleared && $pin ni $found} {
            lappend found $pin
        }
    }
    if {$attempt == $::env(ECO_ROUTE_ATTEMPTS) || ![llength $found]} {
        error "detailed route, attempt $attempt: no result (see $log): $message"
    }
    puts "ECO1: attempt $attempt stopped at DRT-1231 on [join $found {, }]; their nets are routed again"
    set cleared [concat $cleared $found]
}
unset ::env(ECO1_ROUTE_ATTEMPT)
set seconds [expr {[clock seconds] - $start}]
set result [read_text $result_file]
if {![regexp -line {^violations (\d+)$} $result -> violations] || ![regexp -line {^unrouted (\d+)$} $result -> unrouted]} {
    error "$result_file: no violation or unrouted count"
}
regexp -line {^unrouted_names (.*)$} $result -> open_names

# TIMING
# Release 1.0's final database and the routed ECO, each extracted and timed one corner a session,
# with flow/eco_timing.tcl. The SS session extracts, and TT and FF read its SPEF.
proc timing_session {name odb corner threads} {
    set ::env(ECO_TIMING_ODB) $odb
    set ::env(ECO_TIMING_SPEF) [file join $::env(BUILD) $name.spef]
    set ::env(ECO_TIMING_CORNER) $corner
    set ::env(ECO_TIMING_REPORT) [file join $::env(BUILD) reports ${name}_$corner.txt]
    set ::env(STD_LIBS) [string map [list _SS_ _${corner}_] $::env(ECO1_STD_LIBS)]
    file delete $::env(ECO_TIMING_REPORT)
    open "|openroad -no_init -no_splash -threads $threads -exit flow/eco_timing.tcl >& [file join $::env(BUILD) logs ${name}_$corner.log]" w
}

set ::env(ECO1_STD_LIBS) $::env(STD_LIBS)
unset -nocomplain ::env(CORNERS)
set figures [dict create]
foreach {name odb} [list before $::env(ECO1_START) after $::env(ECO1_ROUTED)] {
    file delete [file join $::env(BUILD) eco1_$name.spef]
    close [timing_session eco1_$name $odb SS [thread_count]]
    foreach session [lmap corner {TT FF} {timing_session eco1_$name $odb $corner [expr {max(1, [thread_count] / 2)}]}] {
        close $session
    }
    foreach corner {SS TT FF} {
        set report [file join $::env(BUILD) reports eco1_${name}_$corner.txt]
        set text [expr {[file exists $report] ? [read_text $report] : ""}]
        foreach check {setup hold} {
            if {![regexp -line "^$corner $check worst (\\S+) total (\\S+) endpoints (\\d+)\$" $text -> worst total count]} {
                error "$report: no $check figures"
            }
            dict set figures $name $corner $check [list $worst $total $count]
        }
    }
}

# SUMMARY
set report [file join $reports eco1_route.txt]
set handle [open $report w]
puts $handle [format "%-28s %d" "detailed route seconds" $seconds]
puts $handle [format "%-28s %d" "detailed route attempts" $attempt]
puts $handle [format "%-28s %d" "nets cleared after DRT-1231" [llength $cleared]]
puts $handle [format "%-28s %d" "route violations" $violations]
puts $handle [format "%-28s %d" "unrouted nets" $unrouted]
puts $handle ""
puts $handle [format "%-6s %-6s %10s %12s %9s %10s %12s %9s" corner check "WNS before" "TNS before" endpoints "WNS after" "TNS after" endpoints]
foreach corner {SS TT FF} {
    foreach check {setup hold} {
        lassign [dict get $figures before $corner $check] worst total count
        lassign [dict get $figures after $corner $check] worst_after total_after count_after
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
