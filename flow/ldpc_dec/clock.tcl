# ldpc_dec clock tree
set flow_corners {slow fast}
source flow/ldpc_dec/setup.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE*}

open_stage 5_dpl
read_constraints constraints/ldpc_dec_func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Build the tree
# Clusters of up to 30 sinks within 80 um and buffers from BUFx8 up keep the
# tree two levels shallower than the defaults, which spread the lanes' clock
# over 142 ps at the slow corner and left 4,648 hold misses to repair.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
    -repair_clock_nets

# Stop on a macro clock that does not come straight from clk
# The macros stay on the tree builder's own macro tree, which it balances
# against the register tree. Hung on the nearest ungated register leaf, the
# macros beside the lanes were clocked up to 200 ps late, because only gated
# registers lie near them.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_pins $iterm
        }
    }
}
foreach iterm $macro_pins {
    set net [$iterm getNet]
    while {[$net getName] ne "clk"} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master]} {
            error "[[$iterm getInst] getName] is clocked through $master [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
}
puts "every macro clock pin ([llength $macro_pins]) comes from clk through buffers only"

# Time with the built tree
# The SDC is read again once the wires are estimated, because the port
# budgets follow the mean register arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints constraints/ldpc_dec_func.sdc
report_clock_skew -digits 1

# Repair setup, then hold at both corners
# Hold is repaired in the functional view, then again with scan_en released,
# which adds the shift paths through SI. Their setup belongs to the slower
# shift clock. With scan_en released the clock gates time differently, so
# the first pass is needed for the functional paths. The delay cells are
# freed for the hold repair, where one replaces several buffers.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
set_dont_use $dont_use

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 0
check_constraints

estimate_parasitics -placement
report_timing_summary $build_dir/reports/6_cts_timing.txt 200
report_checks -path_delay min -group_path_count 3 -digits 1 > $build_dir/reports/6_cts_hold.txt
puts [format "hold worst slack %.1f ps" [worst_slack -min]]
report_placement $build_dir/reports/6_cts_placement.txt
save_stage 6_cts
