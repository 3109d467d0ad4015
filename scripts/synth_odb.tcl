read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog [file join $::env(BUILD) 1_synth.v]
link_design $::env(DESIGN)

# Sign-off reads its final netlist from files.odb. This unplaced database lets its logic checks run
# on a fresh synthesis; the layout checks fail on it, and it is overwritten by the next full flow.
write_db [file join $::env(BUILD) final.odb]
