# ldpc_dec scan chain order after the clock tree

# Order each chain by clock leaf after the tree is built
# The flops of one leaf net follow each other, leaves in the order in which
# the chain first reaches them, so only the junctions between leaves see the
# skew between them. The first and last flop of a chain are port registers,
# which the clocks check holds near the mean clock arrival. Each end moves to
# the flop of its chain within end_reach of it whose clock arrival lies
# nearest the flops' mean, so the scan_in and scan_out paths, buffered to the
# ends in placement, keep about their length. Run 14 kept the ends from
# placement, and two chain ends in late lane leaves lay 68.6 ps from the
# mean. Run 15 took ends within 30 um and still had three 51 to 58 ps after
# it; its routed arrivals showed, for every chain but chain 7, a flop within
# 60 um less than 18 ps from the mean. A longer scan_in or scan_out wire
# costs nothing at the shift clock's 10 ns.
proc order_chains_by_leaf {placed_report report end_reach} {
    set block [ord::get_db_block]
    set chains [read_scan_chains $placed_report]
    set channel [open $report.part w]
    set junctions 0
    set chain 0
    set freed_nets {}
    set mean [flop_mean_arrival]
    set moved_ends 0
    foreach members $chains {
        set in_net [[[lindex $members 0] findITerm SI] getNet]
        set first [chain_end_near_mean $members [lindex $members 0] [lindex $members end] $mean $end_reach]
        set last [chain_end_near_mean $members [lindex $members end] $first $mean $end_reach]
        incr moved_ends [expr {($first ne [lindex $members 0]) + ($last ne [lindex $members end])}]
        set first_leaf [[[$first findITerm CLK] getNet] getName]
        set last_leaf [[[$last findITerm CLK] getNet] getName]
        set leaves [dict create $first_leaf {}]
        foreach inst $members {
            if {$inst eq $first || $inst eq $last} continue
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set tail {}
        if {$last_leaf ne $first_leaf && [dict exists $leaves $last_leaf]} {
            set tail [dict get $leaves $last_leaf]
            dict unset leaves $last_leaf
        }
        set ordered [concat [list $first] {*}[dict values $leaves] $tail [list $last]]
        if {[string match *stage1* [[lindex $ordered end] getName]]} {
            set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
        }
        incr junctions [expr {[dict size $leaves] - 1 + ([llength $tail] > 0)}]

        # Join scan_in and the flops in the new order
        set previous $in_net
        foreach inst $ordered {
            set input [$inst findITerm SI]
            set old_net [$input getNet]
            if {$old_net ne $previous} {
                $input disconnect
                $input connect $previous
                lappend freed_nets $old_net
            }
            set previous [[$inst findITerm QN] getNet]
        }

        # Move the scan_out path to the new last flop
        set path_start [scan_out_path_start $block $chain]
        lappend freed_nets [$path_start getNet]
        $path_start disconnect
        $path_start connect $previous

        puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $ordered]"
        foreach inst $ordered {
            puts $channel "  [$inst getName]"
        }
        incr chain
    }
    close $channel
    file rename -force $report.part $report
    remove_unloaded_buffers $freed_nets
    puts "ordered $chain chains by clock leaf, $junctions junctions between leaves, $moved_ends chain ends moved"
}

# The flop of a chain within reach of its present end whose clock arrival
# lies nearest the mean; a synchronizer's first stage never ends a chain
proc chain_end_near_mean {members current other mean reach} {
    set arrival [get_property [get_pins [$current getName]/CLK] arrival_max_rise]
    set best $current
    set best_distance [expr {abs($arrival - $mean)}]
    lassign [$current getLocation] x0 y0
    foreach inst $members {
        if {$inst eq $other || [string match *stage1* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $x0) + abs($y - $y0) > [dbu $reach]} continue
        set distance [expr {abs([get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean)}]
        if {$distance < $best_distance - 5.0} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Read the chain report into lists of instances
proc read_scan_chains {path} {
    set block [ord::get_db_block]
    set channel [open $path r]
    set chains {}
    set members {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) } $line -> number]} {
            if {$number > 0} {
                lappend chains $members
            }
            if {$number != [llength $chains]} {
                error "$path: chain $number out of order"
            }
            set members {}
        } elseif {[string trim $line] ne ""} {
            set inst [$block findInst [string trim $line]]
            if {$inst eq "NULL"} {
                error "$path: no instance [string trim $line]"
            }
            lappend members $inst
        }
    }
    close $channel
    lappend chains $members
    if {[llength $chains] != $::scan_chains} {
        error "$path: [llength $chains] chains, $::scan_chains expected"
    }
    return $chains
}

# The input pin where the buffers that serve scan_out alone begin
# Repair may have put a shared buffer between the last flop and the path.
proc scan_out_path_start {block chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set output [[$port getNet] getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set inst [$output getInst]
    while 1 {
        set input [$inst findITerm A]
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan_out\[$chain\] path has no driver at [$inst getName]"
        }
        set driver_inst [$driver getInst]
        set loads [lsearch -all -inline -not [lmap iterm [[$input getNet] getITerms] {$iterm isInputSignal}] 0]
        if {![string match BUF* [[$driver_inst getMaster] getName]] || [llength $loads] != 1} {
            return $input
        }
        set inst $driver_inst
    }
}

# Remove the buffers that the new chain order left without loads
proc remove_unloaded_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend nets $input_net
        incr removed
    }
    puts "removed $removed buffers without loads"
}
