source flow/common.tcl
load_stage $::env(PICTURE_STAGE)

# BOXES OF THE DIE, CELLS, MACROS, BLOCKAGES AND PINS
set block [ord::get_db_block]
set handle [open [file join $::env(BUILD) $::env(PICTURE_STAGE).boxes] w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
        set kind tap
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $handle "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
    set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $handle
