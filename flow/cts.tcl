source flow/common.tcl
load_stage $::env(CTS_INPUT)
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Clock wires are routed on M4 to M7, whose resistance is under half the platform's clock estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ROOT BUFFERS
# The ports are driven by a small buffer, so each clock port feeds one root buffer placed right under
# its pin, and the tree starts from that buffer's output.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port {core_clk adc_clk fab_clk ref_clk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2 * [$block getDbUnitsPerMicron], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2 * $row_height, ([$pin yMin] + [$pin yMax]) / 2))}]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] ${port}_root]
    set tree [odb::dbNet_create $block ${port}_tree]
    $tree setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $tree
    }
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $tree
    $root setLocation $x $y
    $root setPlacementStatus PLACED
}
detailed_placement -max_displacement {100 100}

# SRAM CLOCK PINS
# The macros leave the clock nets while the tree is built and join it again one level above the
# register leaves. The tree builder would otherwise balance them against the registers, and the
# SRAM pins need the earlier clock for hold on their inputs and for their long read paths.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_ports [lmap port [get_lib_pins -of_objects [get_lib_cells */[[$inst getMaster] getName]]] {
        expr {[get_property $port is_clock] ? [get_name $port] : ""}
    }]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $clock_ports || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "CTS took [llength $macro_clocks] SRAM clock pins off their nets"

# TREE
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf [lindex $::env(CTS_BUFFERS) end] \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none \
    -repair_clock_nets

# SRAM CLOCK TAPS
# Each pin takes the input net of a buffer CTS_SRAM_LEVELS above the nearest leaf buffer in the tree
# of its former net.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match "BUFx*" [[$inst getMaster] getName]]} {
                continue
            }
            set output [lindex [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] ? $term : ""}
            }] end]
            set below [$output getNet]
            if {$below eq "NULL"} {
                continue
            }
            set drives_register 0
            foreach sink [$below getITerms] {
                set master [[[$sink getInst] getMaster] getName]
                if {[$sink isInputSignal] && ![string match "ICG*" $master] && ![string match "BUF*" $master]} {
                    set drives_register 1
                }
            }
            if {$drives_register} {
                lappend leaves $inst
            } else {
                lappend pending $below
            }
        }
    }
    return $leaves
}

foreach entry $macro_clocks {
    lassign $entry iterm net
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf [leaf_buffers $net] {
        set distance [expr {abs([[$leaf getBBox] xMin] - $x) + abs([[$leaf getBBox] yMin] - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        $iterm connect $net
        puts "CTS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] keeps its net [$net getName]: no leaf buffer"
        continue
    }
    for {set level 1} {$level < $::env(CTS_SRAM_LEVELS)} {incr level} {
        set input [lindex [lmap term [$best getITerms] { expr {[$term isInputSignal] ? $term : ""} }] 0]
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match "BUFx*" [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set best [$driver getInst]
    }
    set input [lindex [lmap term [$best getITerms] { expr {[$term isInputSignal] ? $term : ""} }] 0]
    $iterm connect [$input getNet]
    puts [format "CTS %s/%s on %s, input of %s at %.1f um from the nearest leaf" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$input getNet] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# LEGALISATION
detailed_placement -max_displacement {500 400}
check_placement -verbose

# REPORTS
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_cts -out_file [file join $::env(BUILD) reports 11_cts_tree.txt]
tee -file [file join $::env(BUILD) reports 11_cts_skew.txt] {report_clock_skew}
tee -file [file join $::env(BUILD) reports 11_cts_latency.txt] {report_clock_latency}
save_stage 11_cts
report_stage 11_cts {max min}
