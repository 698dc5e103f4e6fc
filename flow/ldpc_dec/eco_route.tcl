# ldpc_dec detailed routing of the ECO
source flow/ldpc_dec/setup.tcl

open_stage 8_eco_place
set block [ord::get_db_block]

# Signal nets without wires
proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# Route the nets whose wires the ECO dropped
# The router keeps the wires of every other net, but it still reads and
# checks the whole die, so it needs about the memory of a full routing run
# and must not run beside one. When the ECO only swapped thresholds, no net
# lost its wires and the router is not run.
set dropped [unrouted_nets $block]
if {$dropped > 0} {
    puts "$dropped nets to route"
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set markers [drt::detailed_route_num_drvs]
    if {$markers > 0} {
        error "detailed routing of the ECO left $markers markers"
    }
} else {
    puts "no net lost its wires in the ECO, so the router is not run"
}

# Stop on a signal net without wires
set unrouted [unrouted_nets $block]
if {$unrouted > 0} {
    error "$unrouted nets have no wires after the ECO"
}
puts "every signal net is routed"

global_connect
check_supplies 0
save_stage 8_eco
