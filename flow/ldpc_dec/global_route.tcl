# ldpc_dec global routing
set flow_corners {slow fast}
source flow/ldpc_dec/setup.tcl
source flow/ldpc_dec/hold.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE* *_ASAP7_75t_R}

open_stage 6_cts
set_dont_use $dont_use

# Route globally
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_macro_extension 2
global_route -congestion_report_file $build_dir/reports/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints constraints/ldpc_dec_func.sdc
puts "timing at global route before repair:"
report_timing_summary $build_dir/reports/7_grt_timing_before.txt 200

# Repair with global-route parasitics
# scan_en is released for the design repair, so that its nets are sized, and
# for a second hold repair, which adds the shift paths through SI. Their setup
# belongs to the slower shift clock.
# The design repair keeps 30% of slew and 10% of capacitance in hand for
# the routed wires. Run 13 ran 153 pins over the slew limit after routing;
# run 14, repaired with 20% in hand, still ran 53 over, up to 11% beyond the
# limit, most of them on two nets of 56 and 84 loads behind one BUFx24 each.
# A fanout limit of 32 splits such nets into trees.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
# Hold is planned on global-route parasitics and repaired on the short
# branch first. The cells go in under placement parasitics, since each
# insertion under global-route parasitics routes the dirty nets again (one
# pass of 6,000 cells ran over 15 minutes). Left to repair_timing alone, the
# 2,055 misses that global routing opened were mended by one delay cell on
# u_ctrl.g_copy[4].last_r, whose path to the lane records then missed setup
# by 71.5 ps. repair_timing mends what is left. The macros' data pins keep
# 20 ps more, which routing and legalizing took from them in runs 15 and 16.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_hold_on_branches hold_grt_branch 10 60 4 -global_routing 20
repair_timing -hold -hold_margin 10 -setup_margin 25
unset_case_analysis [get_ports scan_en]
repair_hold_on_branches hold_grt_shift 10 60 4 -global_routing
repair_timing -hold -hold_margin 10 -setup_margin 25
set_case_analysis 0 [get_ports scan_en]
set_dont_use $dont_use
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/7_grt_congestion_repaired.rpt

# Repair the design again on the final routes
# The routes change under the repairs: in run 17 the estimate on this
# stage's final routes had 24 slew misses (385 ps on the eight far loads of
# an AND2x4 in the forward shifter, 120 um from them), which routing took to
# 437 ps. The design repair runs once more on them, hold is repaired again
# behind its buffers, and the new cells are legalized and routed.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -setup_margin 25
set_case_analysis 0 [get_ports scan_en]
set_dont_use $dont_use
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
check_supplies 0

estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/7_grt_timing.txt 200
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $build_dir/reports/7_grt_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build_dir/reports/7_grt_hold.txt
puts [format "hold worst slack %.1f ps" [worst_slack -min]]
unset_case_analysis [get_ports scan_en]
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
set_case_analysis 0 [get_ports scan_en]
report_hold_cells $build_dir/reports/7_grt_hold_cells.txt 25
report_placement $build_dir/reports/7_grt_placement.txt
save_stage 7_grt
