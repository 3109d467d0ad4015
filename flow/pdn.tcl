source flow/common.tcl
load_stage 5_pins

# ROWS
# Rows are cut around the macros with a small halo. A row that reaches into a hard channel blockage
# is cut back to the blockage's edges, so no tap or end cap stands where no cell may go.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$blocked yMax] || [$box yMax] <= [$blocked yMin]
            || [$box xMin] >= [$blocked xMax] || [$box xMax] <= [$blocked xMin]} {
            continue
        }
        set site [$row getSite]
        set pitch [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set west [expr {([$blocked xMin] - [$box xMin]) / $pitch}]
        set east_start [expr {[$box xMin] + (([$blocked xMax] - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
        set east [expr {([$box xMax] - $east_start) / $pitch}]
        set origin [$box xMin]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $block ${name}_w $site $origin $y $orient HORIZONTAL $west $pitch
        }
        if {$east > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east $pitch
        }
    }
}

# TAPS
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The chip grid feeds the block from above, so every M9 strap carries a block pin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays on the way up break the V6 and V8 spacing rules, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# M5 straps cross the horizontal M4 supply stripes of every SRAM and register file.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $::env(BUILD) reports power_grid_$net.rpt]
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "supply pins without a net: [lrange $unconnected 0 9]"
}

save_stage 6_pdn
