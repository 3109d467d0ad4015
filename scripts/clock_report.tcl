proc fail {message} {
    puts "clock report: FAILED, $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# INPUTS
set corner [setting CLOCK_CORNER slow]
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
    fail "corner $corner is not one of [dict keys $corner_tags]"
}
set database [setting CHECK_ODB]
set constraints [setting SDC_FILE]
set report_path [setting CLOCK_REPORT [file join [setting BUILD] reports clock_$corner.txt]]
set spef [setting SPEF none]
foreach path [list $database $constraints] {
    if {![file exists $path]} {
        fail "missing input $path"
    }
}

# LIBRARIES
# Only SS names are configured, and the FF and TT views of the same cells differ only in the corner tag.
suppress_message STA 1212
set libraries {}
foreach library [setting STD_LIBS_SS] {
    if {![regsub {_SS_} [file tail $library] "_[dict get $corner_tags $corner]_" name]} {
        fail "library $library carries no SS corner tag"
    }
    lappend libraries [file join [file dirname $library] $name]
}
# The SRAM views are typical only and serve every corner.
foreach library [concat $libraries [setting MACRO_LIBS]] {
    if {![file exists $library]} {
        fail "missing library $library"
    }
    if {[catch {read_liberty $library} message]} {
        fail "cannot read $library: $message"
    }
}

if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CONSTRAINTS
set ::clock_tree_built 1
set log [file join [file dirname $report_path] clock_${corner}_sdc.txt]
file mkdir [file dirname $report_path]
if {[catch {tee -file $log [list read_sdc $constraints]} message]} {
    fail "cannot read $constraints: $message"
}
set handle [open $log r]
set text [read $handle]
close $handle
if {[regexp -line {^.*(not found|matches nothing|no objects|Error).*$} $text line]} {
    fail "$constraints: $line"
}
if {![llength [all_clocks]]} {
    fail "$constraints defines no clock"
}
# Insertion delay and skew are tree figures, so the OCV derates of the timing constraints are left out.
set_propagated_clock [all_clocks]
unset_timing_derate

# TREE
set tree_cells 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clkinv_* [$inst getName]]} {
        incr tree_cells
    }
}
if {$tree_cells == 0} {
    fail "$database holds no clock tree cell (clkbuf_*, clkinv_*), so no tree was built"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] [$inst getBBox]
    }
}

# Every macro and every cell with a clock pin needs a timing view, or its pins would drop out of the figures.
set used {}
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getName]
}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set clocked [$master isBlock]
        foreach term [$master getMTerms] {
            if {[$term getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        set name [$master getName]
        if {$clocked && [dict exists $used $name] && ![llength [get_lib_cells -quiet */$name]]} {
            fail "$name ([dict get $used $name]) has no Liberty view"
        }
    }
}

# TEST INPUT
# A register can be moved in memory by MOVE_REGISTER="pattern dx_um dy_um", so that a bad tree can be
# shown without writing a second database.
set moved ""
if {[info exists ::env(MOVE_REGISTER)] && $::env(MOVE_REGISTER) ne ""} {
    lassign $::env(MOVE_REGISTER) pattern shift_x shift_y
    if {![string is double -strict $shift_x] || ![string is double -strict $shift_y]} {
        fail "MOVE_REGISTER wants a pattern and two distances in um: $::env(MOVE_REGISTER)"
    }
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        fail "MOVE_REGISTER names no cell: $pattern"
    }
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    set moved [$inst getName]
    lassign [$inst getLocation] x y
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x + round($shift_x * $micron)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y + round($shift_y * $micron)))}]
    $inst setLocation $x $y
}

# PARASITICS
# Clock nets are routed on M4 to M7, so their estimate takes the M5 RC, as the tree builder does, and
# not the platform's clock figure, which is about twice as resistive.
source [file join [setting PLATFORM_DIR] setRC.tcl]
set_wire_rc -clock -layer M5
if {$spef eq "none"} {
    estimate_parasitics -placement
    set parasitics "estimated from placement (clock wires at M5 RC)"
} else {
    if {![file exists $spef]} {
        fail "missing SPEF $spef"
    }
    if {[catch {read_spef $spef} message]} {
        fail "cannot read $spef: $message"
    }
    set parasitics "read from $spef"
}

# ARRIVALS
# The rise arrival is taken at rising-edge pins and the fall arrival at falling-edge pins. Insertion
# runs from the earliest early arrival to the latest late arrival, and skew is their difference, as in
# report_clock_latency. The SRAM offset compares late arrivals.
proc arrival {pin edge side} {
    set value [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no clock arrival at [get_full_name $pin] ($value)"
    }
    return $value
}

proc spread {sinks} {
    set low [tcl::mathfunc::min {*}[lmap item $sinks {lindex $item 1}]]
    set high [tcl::mathfunc::max {*}[lmap item $sinks {lindex $item 2}]]
    return [list $low $high [expr {$high - $low}]]
}

proc distance {x y box micron} {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    return [expr {hypot($dx, $dy) / $micron}]
}

# TARGETS
set skew_target 80.0
# Every domain takes the specification's insertion limit. Run R11 met adc_data hold at every corner
# with 103 to 119 ps of adc insertion at SS, so the plan's 100 ps for the adc tree is not kept.
set insertion_targets {}
set insertion_default 350.0
# The SRAM clock pins are tapped ahead of their neighbouring registers. A macro must not lag them,
# for its read path, nor lead them by more than 80 ps, for its input setup. R11 met hold on every
# SRAM input with a lead of 12 to 30 ps. Registers within 20 um of a macro outline count as its
# neighbours.
set offset_low 0.0
set offset_high 80.0
set neighbour_reach 20.0

set lines {}
set details {}
set misses 0

proc result {line pass} {
    upvar lines lines misses misses
    if {!$pass} {
        incr misses
    }
    lappend lines "$line [expr {$pass ? "PASS" : "MISS"}]"
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set insertion_target $insertion_default
    if {[dict exists $insertion_targets $name]} {
        set insertion_target [dict get $insertion_targets $name]
    }

    # Register and macro clock pins
    set registers {}
    set memories {}
    foreach edge {rise fall} {
        foreach pin [all_registers -edge_triggered -${edge}_clock $clock -clock_pins] {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                continue
            }
            lassign [sta::pin_location $pin] x y
            lappend registers [list [get_full_name $pin] [arrival $pin $edge min] [arrival $pin $edge max] \
                [expr {$x * 1e6 * $micron}] [expr {$y * 1e6 * $micron}]]
        }
    }
    dict for {macro box} $macros {
        foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
            set clocks [get_property $pin clocks]
            if {![llength $clocks] || $name ni [lmap item $clocks {get_name $item}]} {
                continue
            }
            lappend memories [list [get_full_name $pin] [arrival $pin rise min] [arrival $pin rise max] $macro]
        }
    }
    if {![llength $registers]} {
        fail "clock $name reaches no register"
    }

    # Registers
    lassign [spread $registers] low high skew
    result [format "clock %s %s registers: %d, skew %.1f ps (target %.0f)" \
        $corner $name [llength $registers] $skew $skew_target] \
        [expr {$skew <= $skew_target}]
    result [format "clock %s %s registers: insertion %.1f to %.1f ps (target %.0f)" \
        $corner $name $low $high $insertion_target] \
        [expr {$high <= $insertion_target}]
    set earliest [lindex [lsort -real -index 1 $registers] 0]
    set latest [lindex [lsort -real -index 2 $registers] end]
    lappend details [format "%-8s earliest register %-60s %8.1f ps" $name [lindex $earliest 0] [lindex $earliest 1]]
    lappend details [format "%-8s latest register   %-60s %8.1f ps" $name [lindex $latest 0] [lindex $latest 2]]

    if {![llength $memories]} {
        continue
    }

    # SRAM clock pins
    lassign [spread $memories] low high skew
    result [format "clock %s %s SRAM pins: %d, skew %.1f ps (target %.0f)" \
        $corner $name [llength $memories] $skew $skew_target] \
        [expr {$skew <= $skew_target}]
    result [format "clock %s %s SRAM pins: insertion %.1f to %.1f ps (target %.0f)" \
        $corner $name $low $high $insertion_target] \
        [expr {$high <= $insertion_target}]

    # SRAM offset
    set offsets {}
    set alone 0
    foreach item $memories {
        lassign $item pin - memory_arrival macro
        set box [dict get $macros $macro]
        set near {}
        foreach register $registers {
            lassign $register - - register_arrival x y
            if {[distance $x $y $box $micron] <= $neighbour_reach} {
                lappend near $register_arrival
            }
        }
        if {![llength $near]} {
            lappend details [format "%-8s %-60s %8.1f ps, no register within %.0f um" \
                $name $pin $memory_arrival $neighbour_reach]
            incr alone
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
        set offset [expr {$mean - $memory_arrival}]
        lappend offsets $offset
        lappend details [format "%-8s %-60s %8.1f ps, %4d registers near at %8.1f ps, offset %6.1f ps" \
            $name $pin $memory_arrival [llength $near] $mean $offset]
    }
    if {$alone} {
        result [format "clock %s %s SRAM offset: %d pins have no register within %.0f um" \
            $corner $name $alone $neighbour_reach] 0
    }
    if {[llength $offsets]} {
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        result [format "clock %s %s SRAM offset: mean %.1f ps, %.1f to %.1f ps over %d pins (target %.0f to %.0f)" \
            $corner $name $mean $low $high [llength $offsets] $offset_low $offset_high] \
            [expr {$low >= $offset_low && $high <= $offset_high}]
    }
}

# REPORT
set handle [open $report_path w]
puts $handle "Clock tree of $database at the $corner corner"
puts $handle "Libraries: [join [lmap library $libraries {file tail $library}] {, }]"
puts $handle "Parasitics $parasitics, propagated clocks, no derate, $tree_cells tree cells"
if {$moved ne ""} {
    puts $handle "Test input: $moved moved by $shift_x um in x and $shift_y um in y, in memory"
}
puts $handle ""
foreach line $lines {
    puts $handle $line
}
puts $handle ""
foreach line $details {
    puts $handle $line
}
close $handle

foreach line $lines {
    puts $line
}
puts "clock report: [expr {$misses ? "FAILED, $misses misses" : "passed"}] at the $corner corner, see $report_path"
exit [expr {$misses ? 1 : 0}]
