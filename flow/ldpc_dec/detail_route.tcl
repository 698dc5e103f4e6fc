# ldpc_dec detailed routing
source flow/ldpc_dec/setup.tcl

open_stage 7_grt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route in detail from the global guides
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 8_route
