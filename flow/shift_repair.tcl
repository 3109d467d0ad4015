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
# Both modes hold test_mode constant, so no repair buffers it; run R07's sign-off read 824 ps of slew
# on its unbuffered net. It gets the same placed tree.
build_fanout_tree test_mode $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_ROOT) $::env(SCAN_ENABLE_GROUP)
detailed_placement -max_displacement {500 400}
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
