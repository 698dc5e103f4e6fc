# Stage reports

# Units by the top-level instance prefix of a register or port name
set unit_patterns {
    lanes       {^g_lane\[}
    shifters    {^u_(fwd|rev)\.}
    banks       {^g_bank\[}
    controller  {^u_ctrl\.}
    records     {^u_rec\.}
    store       {^u_in\.u_store\.}
    input       {^u_in\.}
    output      {^u_out\.}
}

proc unit_of {name} {
    set name [plain_name $name]
    if {![string match */* $name] && ![string match *.* $name]} {
        return port
    }
    foreach {unit pattern} $::unit_patterns {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return top
}

# Write the timing summary, the worst endpoints by unit and the heads of the worst paths
proc report_timing_summary {report endpoints} {
    set channel [open $report w]
    set worst [worst_slack -max]
    puts $channel [format "setup WNS %.1f ps, TNS %.1f ps" [expr {min(0, $worst)}] [total_negative_slack -max]]
    puts $channel [format "setup worst slack %.1f ps" $worst]
    puts $channel [format "failing endpoints %d" [sta::endpoint_violation_count max]]
    puts $channel ""
    puts $channel [format "%-10s %-10s %10s  %s" from to slack endpoint]
    set pairs [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set from [unit_of $start]
        set to [unit_of $end]
        set slack [get_property $path_end slack]
        puts $channel [format "%-10s %-10s %10.1f  %s <- %s" $from $to $slack [plain_name $end] [plain_name $start]]
        dict lappend pairs "$from -> $to" $slack
    }
    puts $channel ""
    puts $channel [format "%-24s %6s %10s" "units" paths worst]
    dict for {pair slacks} $pairs {
        puts $channel [format "%-24s %6d %10.1f" $pair [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
    close $channel
    puts [exec head -3 $report]
}

# Write the cell mix, the utilization of the L and the routing congestion estimate
proc report_placement {report} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set cell_area 0
    set macro_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set l_area [expr {0.75 * $::die_size * $::die_size}]
    set channel [open $report w]
    puts $channel [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
    puts $channel [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
    puts $channel [format "utilization of the L %.1f%% (%.0f um2)" [expr {100.0 * ($cell_area + $macro_area) / $l_area}] $l_area]
    close $channel
    puts [exec cat $report]
}
