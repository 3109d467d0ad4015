# DESIGN
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# The SPEF names its own divider, and OpenSTA must split names with it while reading.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
report_parasitic_annotation -report_unannotated

# CLOCKS AND PORTS
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach {name period} $::env(POWER_CLOCKS) {
    create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
foreach port [all_inputs] {
    if {[get_property $port direction] eq "input"} {
        set_driving_cell -lib_cell $::env(POWER_DRIVER) -pin Y $port
    }
}
set_load $::env(POWER_LOAD_PF) [all_outputs]

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
report_power -digits 6

# Each macro draws what its Liberty gives for the window plus the specification's own figure.
set spec {}
foreach {master milliwatts} $::env(POWER_MACRO_MW) { dict set spec $master [expr {$milliwatts * 1e-3}] }
set scene [sta::cmd_scene]
set table [open $::env(POWER_WORK)/instances.tsv w]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {[dict exists $spec $master]} {
        puts [format "MACRO %s %s %.9f %.9f" $name $master $watts [expr {$watts + [dict get $spec $master]}]]
        set watts [expr {$watts + [dict get $spec $master]}]
    }
    if {$watts > 0} { puts $table "$name\t$watts" }
}
close $table
puts "POWER DONE"
