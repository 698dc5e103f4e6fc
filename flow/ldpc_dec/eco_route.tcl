# ldpc_dec threshold swaps of the ECO on the routed database
source flow/ldpc_dec/setup.tcl

# Two masters of one cell in different threshold flavours, whose layouts
# differ only in the implant layers
proc vt_twins {a b} {
    set pattern {_ASAP7_75t_(L|SL|R)$}
    return [expr {[regsub $pattern $a {}] eq [regsub $pattern $b {}]}]
}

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

open_stage 8_route
set block [ord::get_db_block]
set db [ord::get_db]

# Make the swaps that eco.tcl chose
# This session has no global router and no resizer, so no net loses its
# wires: a swap between threshold flavours keeps every pin shape.
set channel [open $build_dir/8_eco_swaps.txt r]
set swaps 0
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split [string trim $line] " "] name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "8_eco_swaps.txt: no instance $name or master $master_name"
    }
    if {![vt_twins [[$inst getMaster] getName] $master_name]} {
        error "8_eco_swaps.txt: $name is [[$inst getMaster] getName], not a threshold twin of $master_name"
    }
    $inst swapMaster $master
    incr swaps
}
close $channel
puts "threshold swaps made: $swaps"

# Stop on a signal net without wires
set unrouted [unrouted_nets $block]
if {$unrouted > 0} {
    error "$unrouted nets have no wires after the ECO"
}
puts "every signal net keeps its wires"

global_connect
check_supplies 0
save_stage 8_eco
