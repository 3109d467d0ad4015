source flow/common.tcl
load_stage 12_cts_repair
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_wire_parasitics
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# SCAN ENABLE TREE
# Scan enable reaches every scan flop and clock gate. Its loads are split by location into groups of
# at most FANOUT_GROUP, each group gets a buffer at its centre, and the buffers are grouped again until
# the port's own root buffer drives them.
proc split_by_location {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
    set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}

proc build_fanout_tree {port buffer root_buffer size} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set master [[ord::get_db] findMaster $buffer]
    set level 0
    set count 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend loads [list $iterm [$box xMin] [$box yMin]]
            }
        }
        if {[llength $loads] <= $size} {
            break
        }
        set index 0
        foreach group [split_by_location $loads $size] {
            set name ${port}_tree_${level}_$index
            set inst [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                $iterm disconnect
                $iterm connect $output
                incr x $load_x
                incr y $load_y
            }
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $output
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
            incr index
            incr count
        }
        incr level
    }

    # Root buffer beside the pin
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] ${port}_root]
    set output [odb::dbNet_create $block ${port}_tree]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $output
    set x [expr {max([$core xMin], min([$core xMax] - 2 * [$block getDbUnitsPerMicron], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2 * [$block getDbUnitsPerMicron], ([$pin yMin] + [$pin yMax]) / 2))}]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    puts "SCAN ENABLE $port: [expr {$count + 1}] buffers in [expr {$level + 1}] levels"
}

# Functional mode holds scan enable constant, so its net is buffered here, in the mode that uses it.
build_fanout_tree scan_en $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_ROOT) $::env(SCAN_ENABLE_GROUP)

# TEST MODE NET
# Both modes hold test_mode constant, so no repair buffers it. Its few loads are the reset bypass
# gates of the four reset synchronisers, which sit across the die: run R11 drove them from one root
# buffer beside the pin and sign-off read 701 ps of slew at every corner, the wire's own RC. Loads
# within TEST_MODE_CLUSTER of each other form a group, and each group gets its own chain of
# repeaters from the root, one at least every TEST_MODE_STEP along the Manhattan path, the last at
# the group's centre. Each net of a chain is then one step long.
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc group_by_distance {loads reach} {
    # Single-linkage groups: a load joins every group that holds a load within reach.
    set groups {}
    foreach load $loads {
        set joined [list $load]
        set kept {}
        foreach group $groups {
            set near 0
            foreach other $group {
                if {[manhattan [lrange $load 1 2] [lrange $other 1 2]] <= $reach} {
                    set near 1
                    break
                }
            }
            if {$near} {
                set joined [concat $joined $group]
            } else {
                lappend kept $group
            }
        }
        set groups [lappend kept $joined]
    }
    return $groups
}

# Points one micron apart along a Manhattan path, x first (xy) or y first (yx)
proc path_points {x0 y0 x1 y1 order dbu} {
    set points [list [list $x0 $y0]]
    set x $x0
    set y $y0
    foreach axis [split $order ""] {
        set target [expr {$axis eq "x" ? $x1 : $y1}]
        set at [expr {$axis eq "x" ? $x : $y}]
        set sign [expr {$target >= $at ? 1 : -1}]
        while {abs($target - $at) > $dbu} {
            incr at [expr {$sign * $dbu}]
            if {$axis eq "x"} { set x $at } else { set y $at }
            lappend points [list $x $y]
        }
        if {$axis eq "x"} { set x $target } else { set y $target }
    }
    lappend points [list $x1 $y1]
    return $points
}

# Whether a point lies on a macro or its halo
proc in_macro {point} {
    lassign $point x y
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set ::macro_boxes {}
set halo_dbu [expr {int(([lindex $::env(MACRO_HALO) 0] + 1.0) * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
}

proc build_repeated_net {port buffer root_buffer reach_um step_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [$box xMin]
                set y [$box yMin]
            }
            lappend loads [list $iterm $x $y]
        }
    }
    if {![llength $loads]} {
        error "shift_repair: $port drives no input"
    }
    # Root buffer beside the pin
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set rx [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, ([$pin xMin] + [$pin xMax]) / 2))}]
    set ry [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, ([$pin yMin] + [$pin yMax]) / 2))}]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] ${port}_root]
    set root_net [odb::dbNet_create $block ${port}_tree]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    $root setLocation $rx $ry
    $root setPlacementStatus PLACED
    set master [[ord::get_db] findMaster $buffer]
    set step [expr {$step_um * $dbu}]
    set count 0
    set index 0
    foreach group [group_by_distance $loads [expr {$reach_um * $dbu}]] {
        set cx 0
        set cy 0
        foreach load $group {
            incr cx [lindex $load 1]
            incr cy [lindex $load 2]
        }
        set cx [expr {$cx / [llength $group]}]
        set cy [expr {$cy / [llength $group]}]
        # The chain follows whichever Manhattan path, x or y first, runs less over macros, and a
        # repeater stands at the last point outside a macro (and its halo) before each step.
        set best {}
        foreach order {xy yx} {
            set points [path_points $rx $ry $cx $cy $order $dbu]
            set covered [llength [lsearch -all -exact [lmap p $points { in_macro $p }] 1]]
            if {![llength $best] || $covered < [lindex $best 0]} {
                set best [list $covered $points]
            }
        }
        set points [lindex $best 1]
        set places {}
        set since 0
        set free {}
        foreach p [lrange $points 1 end-1] {
            incr since
            if {![in_macro $p]} {
                set free $p
            }
            if {$since * $dbu >= $step && [llength $free]} {
                lappend places $free
                set since [expr {[manhattan $p $free] / $dbu}]
                set free {}
            }
        }
        lappend places [list $cx $cy]
        set stages [llength $places]
        set length [manhattan [list $rx $ry] [list $cx $cy]]
        set driver_net $root_net
        set k 0
        foreach p $places {
            incr k
            lassign $p x y
            set name ${port}_rep_${index}_$k
            set inst [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$inst findITerm A] connect $driver_net
            [$inst findITerm Y] connect $output
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set driver_net $output
            incr count
        }
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $driver_net
        }
        puts [format "TEST MODE %s group %d: %d loads, %.1f um from the root, %d repeaters" \
            $port $index [llength $group] [expr {double($length) / $dbu}] $stages]
        incr index
    }
    puts "TEST MODE $port: $index groups, [expr {$count + 1}] buffers"
}

# The longest driven net of each test-mode chain after legalisation, from driver to load pins
proc report_repeated_net {port limit_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst 0
    set worst_name ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name ne "${port}_root" && ![string match "${port}_rep_*" $name]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        lassign [[$inst findITerm Y] getAvgXY] found dx dy
        foreach iterm [$out getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set length [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
            if {$length > $worst} {
                set worst $length
                set worst_name "$name to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts [format "TEST MODE %s: longest net %.1f um (%s), limit %.1f um" $port $worst $worst_name $limit_um]
    if {$worst > $limit_um} {
        error "shift_repair: a $port net is [format %.1f $worst] um long after legalisation, over $limit_um um"
    }
}

build_repeated_net test_mode $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_ROOT) $::env(TEST_MODE_CLUSTER) $::env(TEST_MODE_STEP)
detailed_placement -max_displacement {500 400}
report_repeated_net test_mode [expr {2.0 * $::env(TEST_MODE_STEP)}]
estimate_parasitics -placement
repair_design

# SHIFT HOLD REPAIR
# Chain links run from one flop's output straight into the next flop's scan input, and the four trees
# meet on one test clock, so shift needs hold repair of its own. The functional mode holds scan
# enable low, so these delay cells sit on paths that it does not time.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

# LEGALISATION
detailed_placement -max_displacement {500 400}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
save_stage 13_shift_repair
report_stage 13_shift_repair {max min}
