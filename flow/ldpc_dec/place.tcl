# ldpc_dec placement
source flow/ldpc_dec/setup.tcl
source flow/ldpc_dec/scan.tcl
set place_step $::env(PLACE_STEP)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE* *_ASAP7_75t_R}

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
    stitch_scan_chains 10.0 $build_dir/scan_chains_placed.txt
    global_connect
    check_supplies 0
    check_constraints

    # Report timing before any repair, so broadcast nets are still unbuffered
    estimate_parasitics -placement
    puts "timing before repair:"
    report_timing_summary $build_dir/reports/4_gpl_timing.txt 200
    save_stage 4_gpl
}

if {$place_step eq "detail"} {
    open_stage 4_gpl
    read_constraints constraints/ldpc_dec_func.sdc
    set_dont_use $dont_use
    estimate_parasitics -placement

    # Open the density fences to the legalizer and repair, keeping the notch
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] < [dbu $die_size] || [$box yMax] < [dbu $die_size]} {
            $blockage setSoft
        }
    }

    # Buffer the ports and repair slew, capacitance and fanout
    # scan_en is released for this step, because repair skips the nets that
    # the functional mode holds constant and the shift mode needs them sized.
    unset_case_analysis [get_ports scan_en]
    buffer_ports
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]

    # Repair setup with ideal clocks
    repair_timing -setup -repair_tns 100

    # Legalize
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
    check_supplies 0
    check_constraints

    estimate_parasitics -placement
    report_timing_summary $build_dir/reports/5_dpl_timing.txt 200
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
        > $build_dir/reports/5_dpl_paths.txt
    report_placement $build_dir/reports/5_dpl_placement.txt
    save_stage 5_dpl
    save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} $build_dir/reports/5_dpl.png

    # Estimate the routing congestion
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    utl::teeStringBegin
    global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/5_dpl_congestion.rpt
    set log [utl::teeStringEnd]
    regexp {Final congestion report:.*?\nTotal[^\n]*\n} $log table
    set channel [open $build_dir/reports/5_dpl_congestion.txt w]
    puts $channel $table
    close $channel
    regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $table -> usage horizontal vertical overflow
    puts "congestion estimate: $usage% of the routing resource used, overflow $overflow"

    # Time the placement again with global-route parasitics
    estimate_parasitics -global_routing
    puts "timing with global-route parasitics:"
    report_timing_summary $build_dir/reports/5_dpl_grt_timing.txt 200
}
