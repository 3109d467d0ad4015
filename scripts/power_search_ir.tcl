proc fail {message} {
    puts "IR FAIL $message"
    exit 1
}

# The database alone, with each instance's power from the power run, as sign-off solves it.
# The solver adds the timer's own power of every instance that has a Liberty cell to the power set
# here, and its report shows only the latter. So a Liberty file in this session would count every
# instance twice.
if {[llength [get_libs -quiet *]] > 0} { fail "Liberty is loaded, so every instance would draw its power twice" }
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set powers {}
set table [open $::env(POWER_WORK)/instances.tsv]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    dict set powers $name $watts
}
close $table

# Instances without power get 0 W, because the SPICE writer needs a current at every cell's pins.
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
        incr count
    } else {
        set_pdnsim_inst_power -inst [$inst getName] -power 0
    }
}
if {$count != [dict size $powers]} { fail "$count of [dict size $powers] instances of the power table found" }
puts "POWERED $count"

# The tech LEF carries no resistance, so each layer takes the platform's figure per square.
foreach {layer ohms} $::env(POWER_LAYER_OHMS) {
    set shape [$tech findLayer $layer]
    if {$shape eq "NULL"} { fail "no layer $layer" }
    $shape setResistance $ohms
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(POWER_VOLTS) }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# The supply is fed at the net's pin shapes on the top supply layer, all at the supply voltage. The
# solver would take each block pin as a source of its own, so the pin shapes are kept as wires and
# a single pin of the net holds them all as its sources.
set name $::env(POWER_NET)
set net [$block findNet $name]
if {$net eq "NULL"} { fail "no net $name" }
set sources {}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            if {[$layer getName] eq $::env(POWER_SOURCE_LAYER)} {
                lappend sources [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
}
if {[llength $sources] == 0} { fail "$name has no pin shape on $::env(POWER_SOURCE_LAYER)" }
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach source $sources { odb::dbBox_create $pin {*}$source }
$pin setPlacementStatus FIRM
puts "SOURCES $name [llength $sources] $::env(POWER_SOURCE_LAYER)"
analyze_power_grid -net $name -voltage_file $::env(POWER_WORK)/$name.voltage.csv

# The deck's current sinks give what the solver drew, for the script to hold against the table.
write_pg_spice -net $name $::env(POWER_WORK)/$name.sp
puts "IR DONE"
