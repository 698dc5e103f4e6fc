# ldpc_dec clock tree
set flow_corners {slow fast}
source flow/ldpc_dec/setup.tcl
source flow/ldpc_dec/scan_order.tcl
source flow/ldpc_dec/clock_macros.tcl
source flow/ldpc_dec/hold.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE* *_ASAP7_75t_R}

open_stage 5_dpl
read_constraints constraints/ldpc_dec_func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Place each clock gate at the centre of its registers
# The placer puts a gate beside the logic of its enable. From the centre of
# its registers the gate's leaves lie about equally far from it.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    incr gates
}
detailed_placement
puts "placed $gates clock gates at the centres of their registers"

# Build the tree
# Leaf clusters of up to 20 sinks within 50 um keep every clock pin under
# 60 ps of slew at the typical corner. Clusters of 30 within 80 um left
# 45 pins over it after placement and 77 after routing.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -balance_levels -repair_clock_nets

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

# Clock the macros and the register leaves near the flops' mean arrival
retap_clock_sinks 20.0
estimate_parasitics -placement

# Split the leaves whose registers lie in two groups
# At global route on run 18's placement this took the clock pins over 54 ps
# at TT from 31 (worst 72.8 ps) to 7 (57.1 ps); the estimate there read the
# worst pin 16 ps above the routed figure.
split_far_leaves 30.0 2
estimate_parasitics -placement

# Buffer the clock pins far from their leaf buffer or on a branch
# A flop placed beside its port, such as the first reset synchronizer stage,
# can end a leaf 100 um from its buffer, where the slew at its clock pin
# passes 60 ps. The tree builder also hangs a lone flop straight on a
# branch net now and then: u_ctrl.lane_offset[23] sat 54.5 um from a BUFx24
# that drove 11 leaf buffers, at 67 ps of slew at TT. The builder's dummy
# loads, buffers that drive nothing, do not make a leaf a branch. A buffer
# beside the flop restores the edge. A far pin's buffer takes its clock from
# the net that feeds the leaf buffer, not from the leaf itself, so that the
# leaf's wire stays within its cluster: hung on the leaf, in run 25, the
# buffer 64.5 um west of clkbuf_leaf_13 of group 5's gated clock drew the
# leaf's wire out to it, and g_lane[42].u_lane.record[27], 43 um from the
# leaf buffer, had 59.1 ps of slew at TT and 57.5 ps at FF after routing,
# where the leaf's other pins had about 46. Buffers and nets take different
# names, since a netlist cannot hold an instance and a net of one name.
set far_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set branch 0
    foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$load_inst getMaster] getName]]} continue
        set output [[$load_inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            set branch 1
        }
    }
    lassign [[$iterm getInst] getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {$branch} {
        lappend far_pins [list $pin $x $y NULL]
    } elseif {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 60.0]} {
        # The leaf buffer's input net, where the leaf is driven by a buffer
        set feed NULL
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set feed [[[$driver getInst] findITerm A] getNet]
        }
        lappend far_pins [list $pin $x $y $feed]
    }
}
set fed 0
foreach item $far_pins {
    lassign $item pin x y feed
    set index [lsearch -exact $far_pins $item]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name clock_far_buffer_$index -net_name clock_far_net_$index
    if {$feed ne "NULL"} {
        set input [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        set input [$input findITerm A]
        $input disconnect
        $input connect $feed
        incr fed
    }
}
puts "buffered [llength $far_pins] clock pins far from their leaf buffer or on a branch, $fed of them fed from the leaf buffer's input net"

# Order the scan chains by clock leaf
order_chains_by_leaf $build_dir/scan_chains_placed.txt $build_dir/scan_chains.txt 60.0
estimate_parasitics -placement

# Clock the late port registers from higher in their branch
# The constraints are read again first: without that, a trial on run 17's
# placement read arrivals from before the leaf taps had moved and moved no
# port register, where the same procedure on the saved tree moved them.
read_constraints constraints/ldpc_dec_func.sdc
retap_port_registers 20.0 40.0 60.0
estimate_parasitics -placement

read_constraints constraints/ldpc_dec_func.sdc
report_clock_skew -digits 1

# Repair setup, then hold at both corners
# Hold is repaired in the functional view, then again with scan_en released,
# which adds the shift paths through SI. Their setup belongs to the slower
# shift clock. With scan_en released the clock gates time differently, so
# the first pass is needed for the functional paths. The delay cells are
# freed for the hold repair, where one replaces several buffers. Each
# failing path first gets its delay cell on the input pin nearest its
# endpoint whose setup slack keeps 100 ps beyond the cell's slow delay
# (hold.tcl), so no cell lands on a net that a near-critical path uses: in
# run 14 four cells on the record macros' write data cost 101 ps of setup
# after routing, which took up to 100 ps from this stage's estimate on those
# paths. repair_timing then mends what is left, keeping 50 ps of setup.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_hold_on_branches hold_cts_branch 10 100
repair_timing -hold -hold_margin 10 -setup_margin 50
unset_case_analysis [get_ports scan_en]
repair_hold_on_branches hold_cts_shift 10 100
repair_timing -hold -hold_margin 10 -setup_margin 50
set_case_analysis 0 [get_ports scan_en]
set_dont_use $dont_use

# Legalize
detailed_placement

# Split the leaves again where legalization moved their buffers
# The tree builder leaves its buffers at their clusters' centres, which need
# not be legal. On run 21's placement, legalization moved
# clkbuf_leaf_38_clk_regs 12 um west, away from seven bank write registers,
# which then lay 35 to 41 um from it and had up to 57 ps of clock pin slew
# at FF with global-route parasitics. Copies made here are legalized in a
# second pass, which moves little else.
if {[split_far_leaves 30.0 2 clock_resplit]} {
    detailed_placement
}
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
