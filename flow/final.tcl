source flow/common.tcl
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "15_detail_route"}]
load_stage $routed
set block [ord::get_db_block]

# SUPPLIES
global_connect

# CHECKS
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins without a net: [lrange $unconnected 0 9]"
}
check_placement -verbose

# DATABASE AND NETLIST
# The netlist leaves out fill, decap and tap cells, which have no logic and no Liberty view.
save_stage final
write_def [file join $::env(BUILD) final.def]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical [file join $::env(BUILD) final.v]
