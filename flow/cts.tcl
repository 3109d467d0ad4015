source flow/common.tcl
load_stage 10_tree
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Clock wires are routed on M4 to M7, whose resistance is under half the platform's clock estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# STARTING PLACE
# Legalisation below may move only the tree cells and the cells that they push aside, and the report
# gives how far.
set start_location [dict create]
foreach inst [$block getInsts] {
    dict set start_location [$inst getName] [$inst getLocation]
}

# SRAM CLOCK PINS
# The tree stage leaves the macro clock pins on the root nets. They move to taps higher in the tree
# than the registers, since the SRAM pins need the earlier clock for hold on their inputs and for
# their long read paths.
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
        # A gated pin stays on its gate, and the gate's clock pin comes off the root net instead.
        set gate ""
        foreach source [[$iterm getNet] getITerms] {
            if {[$source getIoType] eq "OUTPUT" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
                set gate [$source getInst]
            }
        }
        if {$gate ne ""} {
            set gate_clock [$gate findITerm CLK]
            lappend macro_clocks [list $gate_clock [$gate_clock getNet] $iterm]
            $gate_clock disconnect
            continue
        }
        lappend macro_clocks [list $iterm [$iterm getNet] $iterm]
        $iterm disconnect
    }
}
puts "CTS took [llength $macro_clocks] SRAM clock pins and gates off the root nets"

# BALANCING
# The top tree cuts its drivers by count, so branches over the sparse parts of the core run longer
# wires and come later. From level 1 down to the leaf drivers, each node whose latest register is
# more than TREE_BALANCE_STEP ahead of the latest node of its level takes one delay buffer at its
# input for each step, and the count is read again twice. A node's delay counts the buffers put in
# above it.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set delay_master [[ord::get_db] findMaster $::env(TREE_DELAY_BUFFER)]

proc tree_children {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set children {}
    set registers {}
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set child [$iterm getInst]
        if {[string match clkbuf_* [$child getName]] || [string match ICG* [[$child getMaster] getName]]} {
            lappend children $child
        } else {
            lappend registers "[$child getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [list $children $registers]
}

proc latest_register {inst} {
    lassign [tree_children $inst] children registers
    set latest 0.0
    foreach name $registers {
        if {[dict exists $::register_arrival $name]} {
            set latest [expr {max($latest, [dict get $::register_arrival $name])}]
        }
    }
    foreach child $children {
        set latest [expr {max($latest, [latest_register $child])}]
    }
    return $latest
}

proc register_arrivals {} {
    set ::register_arrival [dict create]
    foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < 1e5} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set ::register_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
        }
    }
}

set delay_buffers 0
foreach port $::env(TREE_CLOCKS) {
    set root [$block findInst ${port}_root]
    set levels [list [lindex [tree_children $root] 0]]
    while {[llength [lindex $levels end]]} {
        set next {}
        foreach inst [lindex $levels end] {
            lappend next {*}[lindex [tree_children $inst] 0]
        }
        lappend levels $next
    }
    foreach nodes [lrange $levels 1 end-1] {
        set target ""
        for {set pass 0} {$pass < 3} {incr pass} {
            estimate_parasitics -placement
            register_arrivals
            set latest [dict create]
            foreach inst $nodes {
                dict set latest $inst [latest_register $inst]
            }
            if {$target eq ""} {
                set target [tcl::mathfunc::max {*}[dict values $latest]]
            }
            set added 0
            foreach inst $nodes {
                set count [expr {int(($target - [dict get $latest $inst]) / $::env(TREE_BALANCE_STEP))}]
                set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
                for {set number 0} {$number < $count} {incr number} {
                    set input [$inst findITerm $pin]
                    set net [$input getNet]
                    incr delay_buffers
                    set delay [odb::dbInst_create $block $delay_master clkbuf_delay_${port}_$delay_buffers]
                    set delay_net [odb::dbNet_create $block clknet_delay_${port}_$delay_buffers]
                    $delay_net setSigType CLOCK
                    [$delay findITerm A] connect $net
                    [$delay findITerm Y] connect $delay_net
                    $input disconnect
                    $input connect $delay_net
                    $delay setLocation {*}[$inst getLocation]
                    $delay setPlacementStatus PLACED
                    incr added
                }
            }
            puts [format "CTS balancing %s level of %d nodes: latest %.1f ps against %.1f ps, %d delay buffers added" \
                $port [llength $nodes] [tcl::mathfunc::max {*}[dict values $latest]] $target $added]
            if {$added == 0} {
                break
            }
        }
    }
}
puts "CTS balancing added $delay_buffers delay buffers"

# SRAM CLOCK TAPS
# Each SRAM pin joins the net of the tree buffer, among those below its former net, whose arrival
# comes nearest to CTS_SRAM_LEAD before the mean arrival of the registers around the macro, with
# 0.5 ps added for each micron of distance. The root buffer and the port net are left out.
# The taps lie up to tens of microns from the macro, and on run R08 the wire alone gave the macro
# clock pins up to 181 ps of slew at TT (limit 60). So each macro gets a buffer of its own beside its
# pins, fed from the tap, and the tap is chosen CTS_SRAM_BUFFER_DELAY earlier to allow for it.
estimate_parasitics -placement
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

# A gate beside the pins takes the place of the macro's own buffer, and its tap is chosen earlier by
# the gate's delay.
set sram_buffers [dict create]
set sram_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
foreach entry $macro_clocks {
    lassign $entry iterm net macro_pin
    set gated [expr {$iterm ne $macro_pin}]
    set key "[[$macro_pin getInst] getName] [$net getName]"
    if {!$gated && [dict exists $sram_buffers $key]} {
        $iterm connect [dict get $sram_buffers $key]
        continue
    }
    set pin [$macro_pin getBBox]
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
        error "SRAM pin [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName] has no register within 60 um"
    }
    set local_delay [expr {$gated ? $::env(CTS_SRAM_GATE_DELAY) : $::env(CTS_SRAM_BUFFER_DELAY)}]
    set target [expr {$total / $count - $::env(CTS_SRAM_LEAD) - $local_delay}]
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
        error "SRAM pin [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName] finds no tree buffer below [$net getName]"
    }
    if {$gated} {
        $iterm connect [[$best findITerm Y] getNet]
        [$iterm getInst] setLocation $x $y
        [$iterm getInst] setPlacementStatus PLACED
        puts [format "CTS gate %s of %s/%s on the output of %s: %.0f ps against a target of %.0f ps, %.0f um away" \
            [[$iterm getInst] getName] [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] [$best getName] \
            $best_arrival $target $best_distance]
        continue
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
detailed_placement -max_displacement $::env(TREE_DISPLACEMENT)
check_placement -verbose
set moved 0
set largest 0.0
set largest_name ""
foreach inst [$block getInsts] {
    if {![dict exists $start_location [$inst getName]]} {
        continue
    }
    lassign [dict get $start_location [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($microns)}]
    if {$distance > 0} {
        incr moved
    }
    if {$distance > $largest} {
        set largest $distance
        set largest_name [$inst getName]
    }
}
puts [format "CTS legalisation moved %d cells that were placed before the tree, at most %.1f um (%s)" \
    $moved $largest $largest_name]

# REPORTS
estimate_parasitics -placement
tee -file [file join $::env(BUILD) reports 10_cts_skew.txt] {report_clock_skew}
tee -file [file join $::env(BUILD) reports 10_cts_latency.txt] {report_clock_latency}
save_stage 10_cts
report_stage 10_cts {max min}
