# ldpc_dec placement
source flow/ldpc_dec/setup.tcl
source flow/ldpc_dec/scan.tcl
set place_step $::env(PLACE_STEP)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE*}

if {$place_step eq "global"} {
    open_stage 3_pdn
    read_constraints constraints/ldpc_dec_func.sdc
    set_dont_use $dont_use

    # Place globally, driven by timing and routability
    # Timing-driven placement only weights nets here: keeping its repairs
    # rebuffers every net and costs more time than the CI budget allows.
    global_placement -timing_driven -routability_driven -density $place_density \
        -keep_resize_below_overflow 0

    # Stitch the scan chains in placement order
    stitch_scan_chains 10.0 $build_dir/scan_chains.txt
    check_constraints

    estimate_parasitics -placement
    report_timing_summary $build_dir/reports/4_gpl_timing.txt 200
    save_stage 4_gpl
}

if {$place_step eq "detail"} {
    open_stage 4_gpl
    read_constraints constraints/ldpc_dec_func.sdc
    set_dont_use $dont_use
    estimate_parasitics -placement

    # Buffer the ports and repair slew, capacitance and fanout
    buffer_ports
    repair_design

    # Repair setup with ideal clocks
    repair_timing -setup -repair_tns 100

    # Legalize
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    check_constraints

    estimate_parasitics -placement
    report_timing_summary $build_dir/reports/5_dpl_timing.txt 200
    report_placement $build_dir/reports/5_dpl_placement.txt
    save_stage 5_dpl

    # Estimate the routing congestion
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    global_route -allow_congestion -congestion_report_file $build_dir/reports/5_dpl_congestion.rpt
    report_worst_slack -max
}
