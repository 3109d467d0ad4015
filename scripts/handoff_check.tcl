source flow/common.tcl
set design $::env(DESIGN)
set flat_table $::env(FLAT_TABLE)
set ::clock_tree_built 1

# Worst setup and hold slack through a port, or "-" where no path is timed
proc port_slacks {port direction} {
    set slacks {}
    foreach delay {max min} {
        set side [expr {$direction eq "INPUT" ? "-from" : "-to"}]
        set worst "-"
        foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "-" ? "-" : [format %.1f $worst]}]
    }
    return $slacks
}

proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    return $ports
}

proc edge_of {box width height} {
    lassign $box x0 y0 x1 y1
    foreach {side hit} [list west [expr {$x0 == 0}] east [expr {$x1 == $width}] south [expr {$y0 == 0}] north [expr {$y1 == $height}]] {
        if {$hit} {
            return $side
        }
    }
    return inside
}

# The report, with its problems; a view with any problem fails the check.
proc finish {lines problems} {
    if {[llength $problems]} {
        lappend lines "" {*}[lmap problem $problems {string cat "FAIL " $problem}]
    }
    set handle [open $::env(HANDOFF_REPORT) w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
    if {[llength $problems]} {
        error "handoff: [llength $problems] problems, see $::env(HANDOFF_REPORT)"
    }
}

# FLAT BLOCK
# The routed block with the corner's parasitics and the mode's constraints, as sign-off reads it
if {$::env(CHECK_SIDE) eq "flat"} {
    read_db [file join $::env(BUILD) final.odb]
    read_spef $::env(HANDOFF_SPEF)
    read_constraints $::env(CHECK_SDC)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set clocks [clock_ports]
    set handle [open $flat_table w]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        set port [$bterm getName]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set where [edge_of [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                               [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]] [$die dx] [$die dy]]
        if {[$bterm getSigType] in {POWER GROUND}} {
            set slacks {supply supply}
        } elseif {$port in $clocks} {
            set slacks {clock clock}
        } else {
            set slacks [port_slacks $port [$bterm getIoType]]
        }
        puts $handle [join [list $port [$bterm getIoType] $layer $where {*}$slacks] " "]
    }
    close $handle
    exit
}

# HAND-OFF VIEWS
# The block as the chip sees it: its LEF and Liberty model in a wrapper with the same ports, and the
# integration constraints on the wrapper's ports.
set problems {}
set ports {}
foreach line [split [string trim [read_text $flat_table]] "\n"] {
    lassign $line port direction layer where setup hold
    dict set ports $port [dict create direction $direction layer $layer side $where setup $setup hold $hold]
}

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
# The early model gives the hold side its clock-to-output delays.
if {[info exists ::env(HANDOFF_EARLY_LIB)]} {
    read_liberty -max $::env(HANDOFF_LIB)
    read_liberty -min $::env(HANDOFF_EARLY_LIB)
} else {
    read_liberty $::env(HANDOFF_LIB)
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "handoff: $::env(HANDOFF_LEF) has no macro $design"
}

# PORTS
# Every port of the routed block must be in the LEF, on the same layer and side, and in the model.
set width [$master getWidth]
set height [$master getHeight]
set library [sta::find_liberty [file rootname [file tail $::env(HANDOFF_LIB)]]]
set model [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design]}]
if {$model eq "NULL"} {
    error "handoff: $::env(HANDOFF_LIB) has no cell $design"
}
foreach port [dict keys $ports] {
    set mterm [$master findMTerm $port]
    if {$mterm eq "NULL"} {
        lappend problems "port $port is missing from $::env(HANDOFF_LEF)"
        dict unset ports $port
        continue
    }
    set mpin [lindex [$mterm getMPins] 0]
    set box [lindex [$mpin getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set where [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $width $height]
    if {$layer ne [dict get $ports $port layer] || ($where ne [dict get $ports $port side] && [dict get $ports $port setup] ne "supply")} {
        lappend problems "port $port is on $layer $where in the LEF, on [dict get $ports $port layer] [dict get $ports $port side] in the block"
    }
    if {[dict get $ports $port setup] ne "supply" && [$model find_liberty_port $port] eq "NULL"} {
        lappend problems "port $port is missing from $::env(HANDOFF_LIB)"
    }
}
foreach mterm [$master getMTerms] {
    if {![dict exists $ports [$mterm getName]]} {
        lappend problems "the LEF has a pin [$mterm getName] that the block has not"
    }
}

set models [expr {[info exists ::env(HANDOFF_EARLY_LIB)] ? "models $::env(HANDOFF_LIB) (late) and $::env(HANDOFF_EARLY_LIB) (early)" : "model $::env(HANDOFF_LIB)"}]
set title [list "Hand-off read-back of $design at $::env(HANDOFF_CORNER): LEF $::env(HANDOFF_LEF), $models" \
               "and $::env(HANDOFF_SDC), against the routed block with [file tail $::env(HANDOFF_SPEF)] and $::env(CHECK_SDC)."]
if {[llength $problems]} {
    finish $title $problems
}

# WRAPPER
set buses {}
dict for {port facts} $ports {
    if {[dict get $facts setup] eq "supply"} {
        continue
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $port -> base bit
    dict set directions $base [string tolower [dict get $facts direction]]
    dict lappend buses $base $bit
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    set direction [dict get $directions $base]
    if {[lindex $bits 0] ne ""} {
        set bits [lsort -integer $bits]
        lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    } else {
        lappend declarations "  $direction $base;"
    }
    lappend connections "    .$base\($base\)"
}
set wrapper [file join $::env(BUILD) reports handoff_wrapper.v]
set handle [open $wrapper w]
puts $handle "module handoff_wrapper ([join [dict keys $buses] ", "]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design handoff_wrapper
foreach port [dict keys $buses] {
    if {[get_ports -quiet $port] eq ""} {
        lappend problems "the wrapper has no port $port"
    }
}
read_constraints $::env(HANDOFF_SDC)

# SLACKS
# A model may read worse than the block, never better by more than the tolerance, at setup and hold alike.
set tolerance $::env(HANDOFF_TOLERANCE)
set clocks [clock_ports]
set rows {}
set worst 0.0
set better -
set optimistic {}
dict for {port facts} $ports {
    if {[dict get $facts setup] in {supply clock}} {
        continue
    }
    if {[get_pins -quiet u_block/$port] eq ""} {
        lappend problems "port $port of the model is not connected in the wrapper"
        continue
    }
    lassign [port_slacks $port [dict get $facts direction]] setup hold
    foreach check {setup hold} model [list $setup $hold] {
        set flat [dict get $facts $check]
        if {($model eq "-") != ($flat eq "-")} {
            lappend problems "$check at $port is timed [expr {$flat eq "-" ? "by the model only" : "in the block only"}]"
        }
        set difference [expr {$model eq "-" || $flat eq "-" ? "-" : [format %.1f [expr {$model - $flat}]]}]
        if {$difference ne "-" && abs($difference) > abs($worst)} {
            set worst $difference
        }
        if {$difference ne "-" && ($better eq "-" || $difference > $better)} {
            set better $difference
        }
        if {$difference ne "-" && $difference > $tolerance} {
            lappend optimistic [list $difference $port $check $model $flat]
        }
        regexp {^([^\[]+)} $port -> base
        lappend rows [list $base $port $check $model $flat $difference]
    }
}

# REPORT
# One row for each port or bus and check, from its most optimistic bit. Slacks in ps.
set lines [concat $title [list "" \
               [format "| %-16s | %-5s | %11s | %11s | %10s |" Port Check Model Flat Difference] \
               "|------------------|-------|-------------|-------------|------------|"]]
set groups {}
foreach row $rows {
    lassign $row base port check model flat difference
    set key [list $base $check]
    set size [expr {$difference eq "-" ? -inf : $difference}]
    if {![dict exists $groups $key] || $size > [lindex [dict get $groups $key] 0]} {
        dict set groups $key [list $size $port $model $flat $difference]
    }
}
foreach key [lsort -index 0 [dict keys $groups]] {
    lassign [dict get $groups $key] size port model flat difference
    set name [expr {[string match {*\[*} $port] ? "[lindex $key 0]\[*\]" : $port}]
    lappend lines [format "| %-16s | %-5s | %11s | %11s | %10s |" $name [lindex $key 1] $model $flat $difference]
}
lappend lines "" "Largest difference: $worst ps over [llength $rows] port checks, model minus flat."
foreach check {setup hold} {
    set thinnest {}
    foreach row $rows {
        lassign $row base port kind model flat difference
        if {$kind eq $check && $flat ne "-" && (![llength $thinnest] || $flat < [lindex $thinnest 2])} {
            set thinnest [list $port $model $flat]
        }
    }
    if {[llength $thinnest]} {
        lappend lines "Smallest $check slack: [lindex $thinnest 0], [lindex $thinnest 2] ps in the block and [lindex $thinnest 1] ps in the model."
    }
}
lappend lines "Most optimistic: $better ps, model minus flat, against a tolerance of $tolerance ps."
foreach entry [lsort -real -decreasing -index 0 $optimistic] {
    lassign $entry difference port check model flat
    lappend problems "$check at $port reads $difference ps better in the model ($model ps) than in the block ($flat ps)"
}
finish $lines $problems
puts "handoff: views read back, [dict size $ports] ports"
