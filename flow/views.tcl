source flow/common.tcl
load_stage final
set ::clock_tree_built 1
set design $::env(DESIGN)
set handoff [file join $::env(BUILD) handoff]
set reports [file join $::env(BUILD) reports]
file mkdir $handoff $reports
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)

# With several corners loaded, the fast model takes the slow clock-to-output delays.
if {[llength [get_scenes *]] != 1} {
    error "views: [llength [get_scenes *]] corners loaded, the $corner views need exactly one"
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# PARASITICS
# The kit's extraction rules hold a single process model, which every corner takes.
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $::env(VIEW_SPEF)
    if {![file exists $::env(VIEW_SPEF)]} {
        error "views: nothing extracted from [file join $::env(BUILD) final.odb], which must be routed"
    }
    exit
}
read_spef $::env(VIEW_SPEF)
set mode [file rootname [file tail $::env(VIEW_SDC)]]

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
if {$step eq "ports"} {
    read_constraints $::env(VIEW_SDC)
    # Arrivals are searched before the clock pins' paths are read.
    report_worst_slack -max
    set resolved [file join $reports views_${mode}_${corner}_resolved.sdc]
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
    set header [list "# $mode mode of $design at its ports, written by flow/views.tcl from $::env(VIEW_SDC) on the" \
                    "# routed block at the $corner corner. Register clock arrivals are folded into the port delays, and" \
                    "# $dropped constraints on inner pins and cells are left to the timing model."]
    write_text $::env(VIEW_PORT_SDC) "[join [concat $header $kept] "\n"]\n"

    # The slews that the integration driver gives each input port in the block, for the model session
    set slews {}
    foreach port [all_inputs] {
        foreach rf {rise fall} {
            foreach side {min max} {
                set slew [get_property $port slew_${side}_$rf]
                if {[string is double -strict $slew] && abs($slew) < 1e6} {
                    lappend slews [format "set_assigned_transition -%s -%s %.4f \[get_ports {%s}\]" $rf $side $slew [get_full_name $port]]
                }
            }
        }
    }
    write_text $::env(VIEW_SLEWS) "[join $slews "\n"]\n"
    exit
}

# TIMING MODEL
# write_timing_model adds a port's driving cell to every arc, the clock port's too, so the model
# is written from the mode's constraints without set_driving_cell. Each input port takes instead the
# slews that the driver gives it in the block (VIEW_SLEWS), so that the first cells behind it are
# timed as in the block. write_timing_model sets the output loads aside, but each net keeps the
# reduced wire model that it was first timed with, load included, and the output arcs would count
# set_load twice (93 ps on fab_out_valid at SS), so set_load goes too.
set constraints [read_text $::env(VIEW_SDC)]
regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} $constraints "" constraints
set model_sdc [file join $reports views_${mode}_${corner}_model.sdc]
write_text $model_sdc $constraints
read_constraints $model_sdc
set_clock_latency -source 0 [all_clocks]
source $::env(VIEW_SLEWS)
report_worst_slack -max

# write_timing_model sets the derates aside as well, so this model has none. They are added below.
set lib_name [file rootname [file tail $::env(VIEW_LIB)]]
set plain_lib [file join $reports views_${mode}_${corner}_plain.lib]
write_timing_model -library_name $lib_name -cell_name $design $plain_lib

# LIBERTY
# Pin groups as the model writer lays them out: {head lines} {timing groups}
proc liberty_pins {text} {
    set pins {}
    set lines [split $text "\n"]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {![regexp {^    pin\("([^"]+)"\) \{$} [lindex $lines $index] -> name]} {
            continue
        }
        set head {}
        set groups {}
        set group {}
        for {incr index} {[lindex $lines $index] ne "    \}"} {incr index} {
            set line [lindex $lines $index]
            if {$line eq "      timing() \{"} {
                set group [list $line]
            } elseif {[llength $group]} {
                lappend group $line
                if {$line eq "      \}"} {
                    lappend groups [join $group "\n"]
                    set group {}
                }
            } else {
                lappend head $line
            }
        }
        dict set pins $name [list $head $groups]
    }
    return $pins
}

proc attribute {group name} {
    if {![regexp "$name : \"?(\[^\";\]+)\"?;" $group -> value]} {
        error "views: a timing group has no $name"
    }
    return $value
}

proc replace_pin {text name head groups} {
    set start [string first "    pin(\"$name\") \{\n" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "views: pin $name not found in the model"
    }
    return [string replace $text $start [expr {$end + 5}] \
                "    pin(\"$name\") \{\n[join [concat $head $groups] "\n"]\n    \}"]
}

# Adds to the values of the tables whose name matches, by the amount that shift returns for the
# table's name
proc move_tables {group pattern shift} {
    set lines {}
    set table ""
    foreach line [split $group "\n"] {
        regexp {^\s+(\w+)\(\S*\) \{$} $line -> table
        if {[string match "*values(*" $line] && [regexp $pattern $table]} {
            set amount [{*}$shift $table]
            regexp {values\("([^"]*)"\)} $line -> values
            set values [join [lmap value [split $values ","] {format %.5f [expr {[string trim $value] + $amount}]}] ","]
            regsub {values\("[^"]*"\)} $line "values(\"$values\")" line
        }
        lappend lines $line
    }
    return [join $lines "\n"]
}

set text [read_text $plain_lib]
set pins [liberty_pins $text]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend clock_ports [get_full_name $source] [get_name $clock]
    }
}

# DERATES
# A check arc is the worst of data delay, capture clock latency and check time over the registers
# that the port reaches, so the derates move it by exactly what they take off the port's worst slack
# to that clock edge. The slacks are found with and without the derates of the mode's constraints.
# An input delay that counts from a register's clock arrival moves with the derates too, so the
# slack is taken from the arrival at the port.
proc port_slack {port rf clock edge check} {
    set worst ""
    foreach path [find_timing_paths -${rf}_from [get_ports $port] -${edge}_to [get_clocks $clock] \
                      -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1] {
        set launch [get_property [lindex [get_property $path points] 0] arrival]
        set slack [expr {[get_property $path slack] + ($check eq "setup" ? $launch : -$launch)}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "views: the model has a $check arc from $port to $clock, which the block does not time"
    }
    return $worst
}

set checks {}
dict for {name facts} $pins {
    foreach group [lindex $facts 1] {
        if {[regexp {^(setup|hold)_(rising|falling)$} [attribute $group timing_type] -> check edge]} {
            set clock [lindex [dict get $clock_ports [attribute $group related_pin]] 0]
            foreach rf {rise fall} {
                if {[string match "*${rf}_constraint(*" $group]} {
                    lappend checks [list $name $rf $clock [string map {rising rise falling fall} $edge] $check]
                }
            }
        }
    }
}

# Arrivals at the outputs, {port clock edge rf side}, early (min) and late (max)
proc output_arrivals {} {
    set arrivals {}
    foreach port [all_outputs] {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge]} {
                        continue
                    }
                    set key [list [get_full_name $port] $clock [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}] $rf $side]
                    set arrival [sta::time_sta_ui [$path arrival]]
                    if {![dict exists $arrivals $key] || [tcl::mathfunc::$side $arrival [dict get $arrivals $key]] == $arrival} {
                        dict set arrivals $key $arrival
                    }
                }
                $paths finish
            }
        }
    }
    return $arrivals
}

report_worst_slack -max
report_worst_slack -min
set derated {}
foreach key $checks {
    dict set derated $key [port_slack {*}$key]
}
set derated_arrivals [output_arrivals]
set resolved [file join $reports views_${mode}_${corner}_model_resolved.sdc]
write_sdc -no_timestamp $resolved
unset_timing_derate
report_worst_slack -max
report_worst_slack -min
set moves {}
foreach key $checks {
    set plain [port_slack {*}$key]
    dict set moves $key [expr {$plain - [dict get $derated $key]}]
}
set plain_arrivals [output_arrivals]

# The cell derate that the hand-off SDC applies to the model, late and early
set cell_derate {early 1.0 late 1.0}
foreach command [split [read_text $resolved] "\n"] {
    if {[regexp {^set_timing_derate (?:-cell_delay )?-(early|late) ([0-9.]+)$} $command -> side value]} {
        dict set cell_derate $side $value
    }
}

# RESET PORTS
# An end that set_max_delay -ignore_clock_latency bounds is timed without the clock tree, but
# write_timing_model still takes the capture clock's latency off the port's setup arc. The setup
# arcs of such ports come from a second model written with ideal clocks, whose latency is 0.
set free_ports {}
foreach command [split [string map {"\\\n" " "} [read_text $resolved]] "\n"] {
    if {[regexp {^set_max_delay .*-ignore_clock_latency .*-from (\[list .*?\]\]|\[get_ports \{[^\}]+\}\])} $command -> from]} {
        foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
            lappend free_ports $port
        }
    }
}
set free_lib [file join $reports views_${mode}_${corner}_ideal.lib]
if {[llength $free_ports]} {
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name $lib_name -cell_name $design $free_lib
    set free_pins [liberty_pins [read_text $free_lib]]
}

# CHECK ARCS
# A larger setup or hold arc takes the same amount off the slack.
proc check_move {name clock edge check table} {
    set rf [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
    return [dict get $::moves [list $name $rf $clock $edge $check]]
}

# Input pins take the early and late capacitance of their port net, so that the driver in the chip
# sees the load that it drives in the block at either side.
set scene [sta::cmd_scene]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $pins $name]} {
        continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "views: input port $name has no net of its name"
    }
    lassign [dict get $pins $name] head groups
    set range [format "(%.4f, %.4f)" [sta::capacitance_sta_ui [$net capacitance $scene min]] [sta::capacitance_sta_ui [$net capacitance $scene max]]]
    lappend head "      rise_capacitance_range $range;" "      fall_capacitance_range $range;"
    if {$name in $free_ports} {
        set groups [lsearch -all -inline -not -regexp $groups {timing_type : setup_}]
        lappend groups {*}[lsearch -all -inline -regexp [lindex [dict get $free_pins $name] 1] {timing_type : setup_}]
    }
    set moved {}
    foreach group $groups {
        if {[regexp {^(setup|hold)_(rising|falling)$} [attribute $group timing_type] -> check edge]} {
            set clock [lindex [dict get $clock_ports [attribute $group related_pin]] 0]
            set group [move_tables $group {^(rise|fall)_constraint$} \
                           [list check_move $name $clock [string map {rising rise falling fall} $edge] $check]]
        }
        lappend moved $group
    }
    set text [replace_pin $text $name $head $moved]
}

# CLOCK TO OUTPUT
# The hand-off SDC derates the model's delay arcs like those of any cell, so a clock-to-output table
# holds the block's derated arrival divided by that derate, late in the model and early in the early
# model. The load slope that write_timing_model adds from the output driver stays as it is, so the
# chip derates it too.
proc output_move {name clock type side derate table} {
    set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    foreach key [list [list $name $clock $type $rf $side] [list $name $clock $type $rf max]] {
        if {![dict exists $::derated_arrivals $key] || ![dict exists $::plain_arrivals $key]} {
            error "views: no arrival at $name from $clock for [lindex $key end] $rf"
        }
    }
    return [expr {[dict get $::derated_arrivals [list $name $clock $type $rf $side]] / $derate \
                      - [dict get $::plain_arrivals [list $name $clock $type $rf max]]}]
}

proc move_outputs {text side derate} {
    set pins [liberty_pins $text]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {![dict exists $pins $name]} {
            continue
        }
        lassign [dict get $pins $name] head groups
        set moved {}
        foreach group $groups {
            set related [attribute $group related_pin]
            set type [attribute $group timing_type]
            if {![dict exists $::clock_ports $related] || $type ni {rising_edge falling_edge}} {
                error "views: $name has a $type arc from $related, which the model cannot derate"
            }
            set clock [lindex [dict get $::clock_ports $related] 0]
            lappend moved [move_tables $group {^cell_(rise|fall)$} [list output_move $name $clock $type $side $derate]]
        }
        set text [replace_pin $text $name $head $moved]
    }
    return $text
}

write_text $::env(VIEW_LIB) [move_outputs $text max [dict get $cell_derate late]]
regsub {^library \([^\)]+\)} $text "library ([file rootname [file tail $::env(VIEW_EARLY_LIB)]])" text
write_text $::env(VIEW_EARLY_LIB) [move_outputs $text min [dict get $cell_derate early]]
file delete $plain_lib $free_lib
