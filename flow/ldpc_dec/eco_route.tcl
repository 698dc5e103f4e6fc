# ldpc_dec threshold swaps and hold delay cells of the ECO on the routed database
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

# Make the hold delay cells that eco.tcl chose
# Each cell takes its load pin over from the pin's net, as insert_buffer
# did there, and the two nets are routed again. Every other cell is held in
# place while the new ones are legalized. The global router plans the changed
# nets, and detailed routing keeps the other nets' wires. A net named in
# 8_eco_reroute.txt is routed again too: its pin had no access point for the
# router in an earlier attempt of this stage (DRT-1231), which the closing
# notes of the sign-off command mend by taking that net's wires away as well.
set cells {}
set channel [open $build_dir/8_eco_cells.txt r]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend cells $line
}
close $channel
set reroute {}
if {[file exists $build_dir/8_eco_reroute.txt]} {
    set channel [open $build_dir/8_eco_reroute.txt r]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lappend reroute [string trim $line]
    }
    close $channel
}
puts "hold delay cells to make: [llength $cells], nets to route again after pin access errors: [llength $reroute]"

if {[llength $cells] > 0} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    set_macro_extension 2
    global_route -start_incremental

    # Make the cells and nets, then connect them as eco.tcl left them
    set new_insts {}
    set changed_nets {}
    foreach line $cells {
        lassign $line name in_net out_net master_name x y load_inst load_pin
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "8_eco_cells.txt: no master $master_name"
        }
        set cell [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $out_net]
        if {$cell eq "NULL" || $net eq "NULL"} {
            error "8_eco_cells.txt: cell $name or net $out_net exists already"
        }
        $net setSigType SIGNAL
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm Y] connect $net
        lappend new_insts $cell
        lappend changed_nets $net
    }
    foreach line $cells {
        lassign $line name in_net out_net master_name x y load_inst load_pin
        set inst [$block findInst $load_inst]
        if {$inst eq "NULL" || [$inst findITerm $load_pin] eq "NULL"} {
            error "8_eco_cells.txt: no pin $load_pin on $load_inst"
        }
        set load [$inst findITerm $load_pin]
        if {[$load getNet] ne "NULL"} {
            lappend changed_nets [$load getNet]
            $load disconnect
        }
        $load connect [$block findNet $out_net]
        set net [$block findNet $in_net]
        if {$net eq "NULL"} {
            error "8_eco_cells.txt: no net $in_net"
        }
        set input [[$block findInst $name] findITerm A]
        if {[$input getNet] ne $net} {
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $net
        }
        lappend changed_nets $net
    }

    # Nets that the router found without pin access: their pins are
    # connected again, which marks them for the global router
    foreach net_name $reroute {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "8_eco_reroute.txt: no net $net_name"
        }
        set iterms [$net getITerms]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend changed_nets $net
    }

    # Legalize the new cells alone
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
            lappend statuses $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $statuses {
        $inst setPlacementStatus PLACED
    }
    foreach cell $new_insts {
        lassign [$cell getLocation] x y
        puts [format "delay cell %s at %.3f %.3f um" [$cell getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }

    # Take the changed nets' wires away, plan them and route in detail
    set destroyed 0
    foreach net [lsort -unique $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "wires taken away from $destroyed changed nets"
    global_connect
    global_route -end_incremental
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/reports/8_eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        # Note the nets whose pins had no access point for the next attempt
        set channel [open $build_dir/8_eco_reroute.txt a]
        set found 0
        foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
            # The router names the pin as the database does: instance/pin
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$slash < 0 || $inst eq "NULL"} {
                error "eco_route: no instance for the pin $pin_name that the router names"
            }
            set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco_route: no connected pin $pin_name"
            }
            set net [$iterm getNet]
            puts $channel [$net getName]
            puts "route again next time: [$net getName] (pin $pin_name without access point)"
            incr found
        }
        close $channel
        if {$found > 0} {
            error "eco_route: detailed routing stopped on pins without access point; nets noted in 8_eco_reroute.txt"
        }
        error "eco_route: detailed routing failed: $message"
    }
}

# Stop on a signal net without wires
set unrouted [unrouted_nets $block]
if {$unrouted > 0} {
    error "$unrouted nets have no wires after the ECO"
}
puts "every signal net keeps its wires"

global_connect
check_supplies 0
save_stage 8_eco
