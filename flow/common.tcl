# LIBRARIES
# Stages from the clock tree on time the slow and fast corners in one session. The SRAMs have one
# view only, which both corners take.
suppress_message STA 1212
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow fast"} {
    define_corners slow fast
    foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [string map {_SS_ _FF_} $::env(STD_LIBS)] $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc load_stage {name} {
    read_db [file join $::env(BUILD) $name.odb]
}

proc save_stage {name} {
    write_db [file join $::env(BUILD) $name.odb]
}

proc set_wire_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

# A constraint that names nothing is an error, not a warning.
proc read_constraints {sdc} {
    set log [file join $::env(BUILD) reports [file rootname [file tail $sdc]]_read.txt]
    tee -file $log [list read_sdc $sdc]
    if {[regexp -line {^.*(not found|matches nothing|no objects|Error).*$} [read_text $log] line]} {
        error "$sdc: $line"
    }
}

# Every endpoint must be constrained and every register clocked.
proc check_constraints {name} {
    set report [file join $::env(BUILD) reports ${name}_check_setup.txt]
    tee -file $report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set text [read_text $report]
    if {[regexp -line {^.*(unconstrained endpoint|no clock|combinational loop|multiple clocks).*$} $text line]} {
        error "constraints: $line (see $report)"
    }
}

proc report_stage {name {delays max}} {
    set report [file join $::env(BUILD) reports $name.txt]
    tee -file $report {report_design_area}
    tee -file $report -append {report_worst_slack -max}
    tee -file $report -append {report_tns}
    foreach delay $delays {
        report_slack_by_clock $report $delay
    }
    tee -file $report -append {report_checks -path_delay max -group_path_count 5 -format end}
    tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
    if {"min" in $delays} {
        tee -file $report -append {report_worst_slack -min}
        tee -file $report -append {report_checks -path_delay min -group_path_count 5 -format end}
        tee -file $report -append {report_checks -path_delay min -fields {slew cap fanout} -digits 1}
    }
}

# Worst and total negative slack by capture clock
proc report_slack_by_clock {report delay} {
    set kind [expr {$delay eq "max" ? "SLACK" : "HOLD"}]
    set worst {}
    set total {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
        set sum [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
        dict set total $clock [expr {$sum + min(0.0, $slack)}]
    }
    set handle [open $report a]
    dict for {clock slack} $worst {
        puts $handle [format "%s %-10s worst %10.1f ps  total negative %12.1f ps" $kind $clock $slack [dict get $total $clock]]
    }
    close $handle
}
