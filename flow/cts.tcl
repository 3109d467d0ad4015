source flow/common.tcl
load_stage 9_detail_place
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
# Each SRAM pin joins the net of the tree buffer, among those below its former net, whose arrival
# comes nearest to CTS_SRAM_LEAD before the mean arrival of the registers around the macro, with
# 0.5 ps added for each micron of distance. The root buffer and the port net are left out.
# The taps lie up to tens of microns from the macro, and on run R08 the wire alone gave the macro
# clock pins up to 181 ps of slew at TT (limit 60). So each macro gets a buffer of its own beside its
# pins, fed from the tap, and the tap is chosen CTS_SRAM_BUFFER_DELAY earlier to allow for it.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
set microns [$block getDbUnitsPerMicron]

proc tree_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![string match "BUFx*" [[$inst getMaster] getName]]} {
                continue
            }
            lappend found $inst
            set below [[$inst findITerm Y] getNet]
            if {$below ne "NULL"} {
                lappend pending $below
            }
        }
    }
    return $found
}

set registers {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock == 1"] {
    # The SRAM pins are off the tree here and carry no arrival.
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e5} {
        continue
    }
    lappend registers [list {*}[[[sta::sta_to_db_pin $pin] getInst] getLocation] $arrival]
}

set sram_buffers [dict create]
set sram_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
foreach entry $macro_clocks {
    lassign $entry iterm net
    set key "[[$iterm getInst] getName] [$net getName]"
    if {[dict exists $sram_buffers $key]} {
        $iterm connect [dict get $sram_buffers $key]
        continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set total 0.0
    set count 0
    foreach register $registers {
        lassign $register register_x register_y arrival
        if {abs($register_x - $x) + abs($register_y - $y) < 60 * $microns} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "SRAM pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no register within 60 um"
    }
    set target [expr {$total / $count - $::env(CTS_SRAM_LEAD) - $::env(CTS_SRAM_BUFFER_DELAY)}]
    set best ""
    set best_cost 1e18
    foreach buffer [tree_buffers $net] {
        # Another macro's own buffer is no tap.
        if {[string match sram_clock_buffer_* [$buffer getName]]} {
            continue
        }
        set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e5} {
            continue
        }
        set box [$buffer getBBox]
        set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($microns)}]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $buffer
            set best_cost $cost
            set best_arrival $arrival
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "SRAM pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] finds no tree buffer below [$net getName]"
    }
    set index [dict size $sram_buffers]
    set local [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
    set local_net [odb::dbNet_create $block sram_clock_$index]
    $local_net setSigType CLOCK
    [$local findITerm A] connect [[$best findITerm Y] getNet]
    [$local findITerm Y] connect $local_net
    $local setLocation $x $y
    $local setPlacementStatus PLACED
    $iterm connect $local_net
    dict set sram_buffers $key $local_net
    puts [format "CTS %s/%s on the output of %s: %.0f ps against a target of %.0f ps, %.0f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_arrival $target $best_distance]
}

# LEGALISATION
detailed_placement -max_displacement {500 400}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts -out_file [file join $::env(BUILD) reports 10_cts_tree.txt]
tee -file [file join $::env(BUILD) reports 10_cts_skew.txt] {report_clock_skew}
tee -file [file join $::env(BUILD) reports 10_cts_latency.txt] {report_clock_latency}
save_stage 10_cts
report_stage 10_cts {max min}
