source flow/common.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog [file join $::env(BUILD) 1_synth.v]
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILE)

# CELL AREA
# Flip-flops are counted at the size of their scan twins, which replace them before placement.
set block [ord::get_db_block]
set db [ord::get_db]
set macro_area 0.0
set cell_area 0.0
set macro_row_width 0.0
set row_macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set macro_area [expr {$macro_area + $width * $height}]
        if {$height > 50.0} {
            set macro_row_width [expr {$macro_row_width + $width}]
            incr row_macros
        }
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# OUTLINE
# The core holds cells and macros at the target utilization, 1.5 times as wide as high.
set core_area [expr {($macro_area + $cell_area) / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
set core_width [expr {$core_height * $::env(ASPECT_RATIO)}]

# The south macro row with its pin channels and the scan pins east of it must fit, which binds a
# netlist smaller than the plan. The core then widens at the same area.
set row_width [expr {$macro_row_width + ($row_macros / 2) * $::env(CHANNEL_WIDTH) + 2 * $::env(CHANNEL_WIDTH)}]
if {$core_width < $row_width} {
    set core_width $row_width
    set core_height [expr {max($core_area / $core_width, 84.0 + 33.6 + 20.0)}]
}
set row_height 0.270
set site_width 0.054
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Release 1.1's core is kept while the netlist fills it to within CORE_KEEP_RANGE of the target
# utilization, so that the outline and the die stay those of release 1.1.
if {[info exists ::env(CORE_KEEP)] && $::env(CORE_KEEP) ne ""} {
    lassign $::env(CORE_KEEP) keep_width keep_height
    set kept [expr {($macro_area + $cell_area) / ($keep_width * $keep_height)}]
    if {$kept >= $::env(CORE_UTILIZATION) && $kept <= $::env(CORE_UTILIZATION) + $::env(CORE_KEEP_RANGE)} {
        set core_width $keep_width
        set core_height $keep_height
        puts [format "FLOORPLAN kept core %.2f x %.2f um at %.2f%% utilization" $core_width $core_height [expr {100 * $kept}]]
    } else {
        puts [format "FLOORPLAN core %.2f x %.2f um would be %.2f%% full, so the core is sized afresh" \
            $keep_width $keep_height [expr {100 * $kept}]]
    }
}
set margin $::env(CORE_MARGIN)
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, south macro row %.1f um" \
    $cell_area $macro_area $core_width $core_height $macro_row_width]

initialize_floorplan \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
    -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

check_constraints 2_floorplan
save_stage 2_floorplan
