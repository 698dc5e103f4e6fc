# ldpc_dec macro clock taps after the clock tree

# Mean clock arrival of the flops: the late one by default, which is the slow
# corner's when both the slow and the fast corner are loaded, or the early
# one (arrival_min_rise, the fast corner's) when asked
proc flop_mean_arrival {{property arrival_max_rise}} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string match {*DF*} [[$inst getMaster] getName]]} continue
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "no clocked flops to take the mean arrival from"
    }
    return [expr {$sum / $count}]
}

# Clock arrival of a tap: a macro or flop clock pin's own, or the mean over the
# flop clock pins below a buffer, through buffers and clock gates
proc tap_arrival {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match *DF* [[$inst getMaster] getName]]} {
        return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    set sum 0.0
    set count 0
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            set master [[$load_inst getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {[string match *DF* $master] && $pin eq "CLK"} {
                set sum [expr {$sum + [get_property [get_pins [$load_inst getName]/CLK] arrival_max_rise]}]
                incr count
            } elseif {[string match BUF* $master] && $pin eq "A"} {
                lappend nets [[$load_inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend nets [[$load_inst findITerm GCLK] getNet]
            }
        }
    }
    return [expr {$sum / max($count, 1)}]
}

# Move each clock tap to the tree node whose arrival is nearest the flops'
# mean
# The tree builder hangs the macros on a tree of their own and balances it,
# and the ungated registers, with chains of delay buffers against the latest
# register leaves. In run 14 the macros were clocked 45 ps after the flops'
# mean on average and up to 92 ps, and the ungated port registers up to 61 ps
# after it, at the slow corner. A write port then needed about 100 ps of hold
# delay at the fast corner, behind the long select nets of the same pins.
# The taps are the macro clock pins and the inputs of the leaf buffers that
# drive registers alone. Each is moved up its chain of buffers to the node
# whose arrival, plus the delay from the present driver to the tap's sinks,
# comes nearest the mean. Only nodes whose driver stands within reach of the
# present driver are taken, so the wire keeps its length: a node 100 um away
# put a bank's read clock 180 ps late. A tap whose sinks then lie farther from
# the mean than before goes back, and buffers left without loads are removed.
proc retap_clock_sinks {reach} {
    set block [ord::get_db_block]
    set target [flop_mean_arrival]
    puts [format "flops' mean clock arrival %.1f ps" $target]
    set taps {}
    set tops {}
    set macro_taps 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                    lappend taps $iterm
                    incr macro_taps
                }
            }
            continue
        }
        if {![string match BUF* [$master getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        set input [$inst findITerm A]
        if {[$input getNet] eq "NULL"} continue
        # The first buffer below a chain of delay buffers heads a subtree
        # that the chain holds back as a whole
        set input_driver [[$input getNet] getFirstOutput]
        if {$input_driver ne "NULL" && [string match delaybuf* [[$input_driver getInst] getName]]
                && ![string match delaybuf* [$inst getName]]} {
            lappend tops $input
            continue
        }
        # A leaf drives flops, and perhaps the tree builder's dummy loads,
        # whose outputs drive nothing
        set leaf 1
        set loads 0
        foreach load [$output getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[string match *DF* [[$load_inst getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
                incr loads
                continue
            }
            set driven 0
            foreach other [$load_inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set driven 1
                }
            }
            if {$driven} {
                set leaf 0
                break
            }
        }
        if {$leaf && $loads} {
            lappend taps $input
        }
    }
    puts "clock taps: $macro_taps macro clock pins, [expr {[llength $taps] - $macro_taps}] leaf buffers,\
        [llength $tops] buffers below a chain of delay buffers"
    retap_pass $tops $target $reach
    retap_pass $taps $target $reach
}

# Worst slew at the sinks of a net
proc net_sink_slew {net} {
    set worst 0.0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set name [[$load getInst] getName]/[[$load getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at $name"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Move the taps towards the target arrival
proc retap_pass {taps target reach {slew_limit ""}} {
    # Plan every move before any change, since a change invalidates arrivals
    set plans {}
    set unreached 0
    foreach iterm $taps {
        set arrival [tap_arrival $iterm]
        set net [$iterm getNet]
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x0 y0
        set below [expr {$arrival - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]
        set best [list $net $arrival]
        set nodes 0
        # Walk up the buffers towards clk
        while {[string match BUF* [[$driver getMaster] getName]]} {
            set up_net [[$driver findITerm A] getNet]
            set up_driver [$up_net getFirstOutput]
            if {$up_driver eq "NULL"} break
            set up_inst [$up_driver getInst]
            if {![string match BUF* [[$up_inst getMaster] getName]]} break
            set driver $up_inst
            lassign [$up_inst getLocation] x y
            if {abs($x - $x0) + abs($y - $y0) > [dbu $reach]} continue
            incr nodes
            set guess [expr {[get_property [get_pins [$up_inst getName]/Y] arrival_max_rise] + $below}]
            if {abs($guess - $target) < abs([lindex $best 1] - $target) - 5.0} {
                set best [list $up_net $guess]
            }
        }
        lappend plans [list $iterm $arrival {*}$best]
        if {$nodes == 0} {
            incr unreached
        }
    }
    puts "clock taps without a buffer above them within $reach um: $unreached of [llength $taps]"
    set moves {}
    foreach plan $plans {
        lassign $plan iterm arrival net guess
        if {$net eq [$iterm getNet]} continue
        lappend moves [list $iterm $arrival [$iterm getNet] $net $guess]
        $iterm disconnect
        $iterm connect $net
    }

    # Keep the moves that brought a tap nearer the mean
    # With a slew limit, a net that takes moved taps must keep the slew at
    # each of its sinks within it, or every tap moved onto it goes back.
    estimate_parasitics -placement
    set net_slews [dict create]
    foreach move $moves {
        set net [lindex $move 3]
        if {$slew_limit eq "" || [dict exists $net_slews $net]} continue
        dict set net_slews $net [net_sink_slew $net]
    }
    set kept 0
    set freed {}
    foreach move $moves {
        lassign $move iterm arrival old_net net guess
        set now [tap_arrival $iterm]
        set slew [expr {$slew_limit eq "" ? 0.0 : [dict get $net_slews $net]}]
        if {$slew_limit ne "" && $slew > $slew_limit} {
            $iterm disconnect
            $iterm connect $old_net
            set verdict [format "moved back, %.1f ps of slew on the net" $slew]
        } elseif {abs($now - $target) < abs($arrival - $target)} {
            incr kept
            lappend freed $old_net
            set verdict kept
            if {$slew_limit ne ""} {
                append verdict [format ", %.1f ps of slew on the net" $slew]
            }
        } else {
            $iterm disconnect
            $iterm connect $old_net
            set verdict "moved back"
        }
        puts [format "  %s/%s: %.1f ps, on %s %.1f ps (about %.1f): %s" [plain_name [[$iterm getInst] getName]] \
            [[$iterm getMTerm] getName] $arrival [$net getName] $now $guess $verdict]
    }
    puts "moved $kept of [llength $taps] clock taps towards the mean arrival"
    remove_unloaded_buffers $freed
}

# Clock pins of the port registers
# A port register takes an input through logic at a data pin other than
# the scan enable, or drives an output through logic. Inputs held by case
# analysis and the clock are left out, as in the clocks check.
proc port_register_clock_pins {} {
    set registers [dict create]
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set registers [$inst getName] $inst
    }
    foreach port [all_inputs -no_clocks] {
        if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[get_property $pin is_port] || [get_property $pin lib_pin_name] eq "SE"} continue
            set inst [[sta::sta_to_db_pin $pin] getInst]
            dict set registers [$inst getName] $inst
        }
    }
    set pins {}
    foreach inst [dict values $registers] {
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        lappend pins [$inst findITerm CLK]
    }
    return $pins
}

# Move the clock pins of late port registers up their buffer chains
# The clocks check holds each port register within 47.05 ps of the flops'
# mean arrival at the slow corner. A chain end in a late lane leaf cannot be
# mended by the chain order alone: in run 15 every flop of chain 7 within
# 100 um of its ends lay 38 ps or more after the mean. A port register later
# than the mean by more than late_limit is moved, alone, to the buffer
# output above its leaf whose arrival comes nearest the mean, within reach
# of its present driver.
# A late port register whose leaf buffer hangs on a long wire then gets a
# driver of its own for that leaf: in run 20, u_in.dm_ready and
# u_in.beat_valid ended a leaf at the west edge whose input wire ran 104 um
# from its driver, and lay 52 ps after the mean at this stage and 50 ps at
# the fast corner. The register pass had no node within reach of the leaf
# buffer, and threshold swaps on the routed database (leaf, parent and
# grandparent) left it 40.6 ps late at the fast corner, where the wire is a
# larger part of the delay. Moving the leaf's input up to the node above
# its driver (25 um from the driver and 78 um from the leaf) took the leaf
# from 57 ps late to 37 ps early at this stage, but the long wire on that
# node made the other quarter of the register tree 16 ps later, which cost
# a controller path to the lanes 10 ps of setup at global route. So the leaf
# gets a copy of its driver beside the node above, fed from that node: the
# leaf keeps its number of stages, its wire is shorter, and the node above
# sees one more buffer input only. A leaf that ends no nearer the mean goes
# back to its driver.
# A register moves only onto a net whose sinks all stay within slew_limit
# at this stage. On the placement of the lanes' own record finish, 110 port
# registers moved onto two branch nets of BUFx24 drivers, 11 to 55 um away,
# and their clock pins reached 137 ps of slew at SS at global route.
proc retap_port_registers {late_limit reach slew_limit} {
    set target [flop_mean_arrival]
    set pins [port_register_clock_pins]
    set late {}
    foreach iterm $pins {
        if {[tap_arrival $iterm] - $target > $late_limit} {
            lappend late $iterm
        }
    }
    puts [format "port registers: %d, later than the mean by more than %.0f ps: %d" \
        [llength $pins] $late_limit [llength $late]]
    retap_pass $late $target $reach $slew_limit
    estimate_parasitics -placement
    redrive_far_leaves $pins $late_limit $reach
}

# Give the far leaf buffer of a late port register a driver beside the node
# above its present driver
proc redrive_far_leaves {pins late_limit reach} {
    set block [ord::get_db_block]
    set target [flop_mean_arrival]
    set leaves [dict create]
    foreach iterm $pins {
        if {[tap_arrival $iterm] - $target <= $late_limit} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        dict set leaves [$leaf getName] $leaf
    }
    set moves {}
    set count 0
    foreach leaf [dict values $leaves] {
        set input [$leaf findITerm A]
        set old_net [$input getNet]
        set driver [[$old_net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$leaf getLocation] x y
        lassign [$driver getLocation] dx dy
        if {abs($x - $dx) + abs($y - $dy) <= [dbu $reach]} continue
        set up_net [[$driver findITerm A] getNet]
        set up_driver [$up_net getFirstOutput]
        if {$up_driver eq "NULL"} continue
        lassign [[$up_driver getInst] getLocation] ux uy
        set arrival [tap_arrival $input]
        set copy [odb::dbInst_create $block [$driver getMaster] clock_leaf_driver_$count]
        set copy_net [odb::dbNet_create $block clock_leaf_driver_net_$count]
        $copy_net setSigType CLOCK
        $copy setLocation $ux $uy
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $up_net
        [$copy findITerm Y] connect $copy_net
        $input disconnect
        $input connect $copy_net
        lappend moves [list $input $arrival $old_net $copy $copy_net [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}] \
            [expr {(abs($x - $ux) + abs($y - $uy)) / 1000.0}]]
        incr count
    }
    puts [format "leaf buffers of port registers later than the mean by more than %.0f ps: %d, %d of them more than %.0f um from their driver" \
        $late_limit [dict size $leaves] $count $reach]
    if {$count == 0} return
    estimate_parasitics -placement
    set kept 0
    foreach move $moves {
        lassign $move input arrival old_net copy copy_net old_length new_length
        set now [tap_arrival $input]
        if {abs($now - $target) < abs($arrival - $target)} {
            incr kept
            set verdict kept
        } else {
            $input disconnect
            $input connect $old_net
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $copy_net
            set verdict "taken back"
        }
        puts [format "  %s: %.1f ps with its driver %.0f um away, %.1f ps with a driver of its own %.0f um away (mean %.1f): %s" \
            [[$input getInst] getName] $arrival $old_length $now $new_length $target $verdict]
    }
    puts "gave $kept far leaf buffers a driver of their own"
    estimate_parasitics -placement
}

# Give a far group of a leaf's registers a leaf buffer of its own
# The tree builder's leaf clusters (up to 20 sinks within 50 um) can hold
# two groups some 30 um apart with the buffer beside one of them: in run 18
# clknet_leaf_38_clk_regs drove 13 bank write registers beside it and 7
# others 33 um away, whose clock pins had the block's worst slew after
# routing (56.9 ps at TT against the own target of 54). Each leaf whose
# registers include at least min_group farther than radius from its buffer
# is split: the registers nearer the far group's centre than the buffer go to
# a copy of the buffer at that centre, fed from the leaf buffer's own input,
# so they keep the same number of stages. Smaller clusters throughout moved
# the slew to other leaves instead (runs/clock_tree.rst).
# The tree builder's dummy loads (cells whose outputs drive nothing) are not
# registers: they stay with the leaf buffer. A leaf whose registers all lie
# nearer their own centre than the buffer moves, with its dummy loads, to
# that centre: in run 21 clkbuf_4_4_0 of the input unit's quarter-3 clock
# stood 38 to 54 um from each of its seven registers, beside its dummy load,
# and u_in.build_tag[2] had the worst clock pin slew after routing, 50.1 ps
# at FF against the own 50. Such a leaf was left as it was, since it held a
# dummy load and no register near the buffer. Moved, the long wire feeds one
# buffer input instead of seven clock pins.
proc split_far_leaves {radius min_group {prefix clock_split}} {
    set block [ord::get_db_block]
    set split 0
    set moved 0
    set relocated 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        lassign [$inst getLocation] buffer_x buffer_y
        set sinks {}
        set far {}
        set dummies {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![string match *DF* [[$load getMaster] getName]]} {
                set driven 0
                foreach other [$load getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set driven 1
                    }
                }
                if {$driven} {
                    set sinks {}
                    break
                }
                lappend dummies $load
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
            if {abs($x - $buffer_x) + abs($y - $buffer_y) > [dbu $radius]} {
                lappend far [list $iterm $x $y]
            }
        }
        if {[llength $sinks] == 0 || [llength $far] < $min_group} continue
        # Two rounds: the far group's centre, then every register nearer it
        # than the buffer
        foreach round {1 2} {
            set x_sum 0
            set y_sum 0
            foreach sink $far {
                incr x_sum [lindex $sink 1]
                incr y_sum [lindex $sink 2]
            }
            set centre_x [expr {$x_sum / [llength $far]}]
            set centre_y [expr {$y_sum / [llength $far]}]
            set far {}
            foreach sink $sinks {
                lassign $sink iterm x y
                if {abs($x - $centre_x) + abs($y - $centre_y) < abs($x - $buffer_x) + abs($y - $buffer_y)} {
                    lappend far $sink
                }
            }
        }
        if {[llength $far] < $min_group} continue
        if {[llength $far] == [llength $sinks]} {
            foreach dummy $dummies {
                lassign [$dummy getLocation] x y
                $dummy setLocation [expr {$x - $buffer_x + $centre_x}] [expr {$y - $buffer_y + $centre_y}]
            }
            $inst setLocation $centre_x $centre_y
            puts [format "moved %s to the centre of its %d registers, %.1f um away" [$inst getName] \
                [llength $sinks] [expr {(abs($centre_x - $buffer_x) + abs($centre_y - $buffer_y)) / 1000.0}]]
            incr relocated
            continue
        }
        set copy [odb::dbInst_create $block $master ${prefix}_buffer_$split]
        set copy_net [odb::dbNet_create $block ${prefix}_net_$split]
        $copy_net setSigType CLOCK
        $copy setLocation $centre_x $centre_y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm Y] connect $copy_net
        foreach sink $far {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        puts [format "split %s: %d of %d registers to %s_buffer_%d" [$net getName] \
            [llength $far] [llength $sinks] $prefix $split]
        incr split
        incr moved [llength $far]
    }
    puts "split $split clock leaves, $moved registers moved to the copies; moved $relocated leaf buffers to their registers' centre"
    return [expr {$split + $relocated}]
}
