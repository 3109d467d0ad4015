# One detailed-route attempt of the timing ECO (flow/eco.tcl), in a session of its own. It starts
# from the database that the ECO wrote before routing, removes the wires of the nets on the pins
# that earlier attempts stopped at with DRT-1231, routes, and saves 16_eco with its counts.
source flow/common.tcl
read_db $::env(ECO_ROUTE_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

foreach pin [split [string trim [read_text $::env(ECO_ROUTE_CLEARED)]] "\n"] {
    if {$pin eq ""} {
        continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_route: pin $pin is not in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO ROUTE: [$net getName] on $pin is routed again"
    }
}

detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
set violations [detailed_route_num_drvs]
set open {}
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
save_stage 16_eco
set handle [open $::env(ECO_ROUTE_RESULT) w]
puts $handle "violations $violations"
puts $handle "unrouted [llength $open]"
puts $handle "unrouted_names [lrange $open 0 9]"
close $handle
