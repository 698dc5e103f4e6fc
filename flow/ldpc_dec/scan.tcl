# ldpc_dec scan insertion

# Swap each flop for its scan twin
# scan_replace crashes on this kit, so the swap is done in the database.
# The twin keeps the flop's name and nets. SE and SI stay open until the
# chains are stitched.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::scan_map $master]} {
            lappend flops $inst
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            error "[$inst getName] is a $master, which has no scan twin"
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [$db findMaster [dict get $::scan_map [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    puts "replaced [llength $flops] flops by scan flops"
}

# Stitch the chains by clock gate, then in placement order
# The flops of each gated clock net are walked in horizontal bands, west to
# east and back, the nets in the order of their centres, and the walk is cut
# into equal chains, chain i from scan_in[i] to scan_out[i]. Keeping a gate's
# flops together keeps most shift paths inside one branch of the tree, where
# the skew is small and few need hold buffers. SDFH has only QN, so each stage
# inverts the shifted data.
proc stitch_scan_chains {band_height report} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set scan_masters [dict values $::scan_map]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        lassign [$inst getLocation] x y
        set band [expr {int([microns $y] / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        set domain [[[$inst findITerm CLK] getNet] getName]
        dict lappend domains $domain [list $inst $band $key $x $y]
    }

    # Order the clock nets by the bands and columns of their centres
    set order {}
    dict for {domain flops} $domains {
        set x_sum 0
        set y_sum 0
        foreach flop $flops {
            incr x_sum [lindex $flop 3]
            incr y_sum [lindex $flop 4]
        }
        set band [expr {int([microns [expr {$y_sum / [llength $flops]}]] / 40.0)}]
        set x [expr {$x_sum / [llength $flops]}]
        lappend order [list $domain $band [expr {$band % 2 ? -$x : $x}]]
    }
    set walk {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $order]] {
        set flops [dict get $domains [lindex $item 0]]
        lappend walk {*}[lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $flops]] {lindex $flop 0}]
    }
    puts "scan flops on [dict size $domains] clock nets"
    set count [llength $walk]
    set chains $::scan_chains

    set channel [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lrange $walk $first $last]

        # Keep a synchronizer's first stage off the chain end
        if {[string match *stage1* [[lindex $members end] getName]]} {
            set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
        }

        # Join scan_in, the flops and scan_out
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        connect_scan_out $block $chain $previous

        # Drive the chain's scan enables through its own buffer tree
        drive_scan_enable $block $enable $chain $members

        puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
        foreach inst $members {
            puts $channel "  [$inst getName]"
        }
    }
    close $channel
    puts "stitched $count scan flops into $chains chains"
}

# Drive scan_out from the chain end in place of its tie-low cell
proc connect_scan_out {block chain net} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "scan_out\[$chain\] has no driver to replace"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
        set location [$driver getLocation]
        odb::dbInst_destroy $driver
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_${chain}_buffer"]
        $driver setLocation {*}$location
        $driver setPlacementStatus PLACED
        [$driver findITerm Y] connect $port_net
    } elseif {![string match BUF* $master]} {
        error "scan_out\[$chain\] is driven by a $master, not by a tie cell"
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }
}

# Build the scan enable tree of one chain
# The chain's flops are taken in walk order, which keeps each group of
# neighbours within a band. A leaf buffer drives 24 SE pins, a branch buffer
# 8 leaves, and the chain buffer the branches, each placed at the centre of
# its loads. The fanouts keep every SE pin near 100 ps of slew at the slow
# corner, where one buffer per chain left repair to build the tree.
proc drive_scan_enable {block enable chain members} {
    set levels {
        {BUFx4_ASAP7_75t_L 24 leaf}
        {BUFx8_ASAP7_75t_L 8 branch}
    }
    set loads [lmap inst $members {$inst findITerm SE}]
    foreach level $levels {
        lassign $level master_name fanout kind
        set master [[ord::get_db] findMaster $master_name]
        set drivers {}
        for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
            set group [lrange $loads $first [expr {$first + $fanout - 1}]]
            set index [llength $drivers]
            set buffer [odb::dbInst_create $block $master "scan_en_${chain}_${kind}_$index"]
            set net [odb::dbNet_create $block "scan_en_${chain}_${kind}_net_$index"]
            [$buffer findITerm Y] connect $net
            foreach load $group {
                $load connect $net
            }
            place_at_centre $buffer $group
            lappend drivers [$buffer findITerm A]
        }
        set loads $drivers
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "scan_en_chain_${chain}_buffer"]
    set net [odb::dbNet_create $block "scan_en_chain_$chain"]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        $load connect $net
    }
    place_at_centre $buffer $loads
}

# Place an instance at the centre of the instances of its load pins
proc place_at_centre {inst loads} {
    set x_sum 0
    set y_sum 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    $inst setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
    $inst setPlacementStatus PLACED
}
