# ldpc_dec hold repair on the short branch

# Delay cell for a hold shortfall at the fast corner, in ps
proc hold_cell_for {need} {
    if {$need <= 10.0} {
        return HB1xp67_ASAP7_75t_L
    } elseif {$need <= 18.0} {
        return HB2xp67_ASAP7_75t_L
    } elseif {$need <= 26.0} {
        return HB3xp67_ASAP7_75t_L
    }
    return HB4xp67_ASAP7_75t_L
}

# Repair hold on the branch of each failing path that only short paths use
# repair_timing puts its delay cells at the failing endpoint. Where that
# endpoint also ends a long path, as the macros' write data does behind the
# row select nets, the cells cost the long path their delay at the slow
# corner, which is two to three times that at the fast one. This pass walks
# each failing path back from its endpoint and puts the delay cell before the
# first input pin whose setup slack covers the cell's slow delay, 2.5 times
# the shortfall, and the floor. A path without such a pin is left to
# repair_timing. Each pass plans all its cells before it inserts any, and
# runs until no failing path has a pin left to take a cell.
# A macro data pin may ask for macro_extra ps beyond the margin: the cells
# that run 16 put before the bank macros at global route fell 20 ps short
# there once they were legalized and routed, and run 15 routed its bank
# write ports 3 ps worse than global routing had estimated.
proc repair_hold_on_branches {prefix hold_margin setup_floor {passes 4} {insert_parasitics ""} {macro_extra 0.0}} {
    set block [ord::get_db_block]
    set total 0
    set left_over 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set plans [dict create]
        set failing 0
        set skipped 0
        # Read the paths out before any slack query, which may time the
        # design again and free the path ends
        set paths {}
        foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + $macro_extra}] \
                -group_path_count 100000 -endpoint_path_count 1] {
            set margin $hold_margin
            set end_iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
            if {$end_iterm ne "NULL" && [[[$end_iterm getInst] getMaster] isBlock]} {
                set margin [expr {$hold_margin + $macro_extra}]
            }
            set need [expr {$margin - [get_property $path_end slack]}]
            if {$need <= 0.0} continue
            set pins {}
            foreach point [lrange [get_property $path_end points] 1 end] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "input"} {
                    lappend pins [get_full_name $pin]
                }
            }
            lappend paths [list $need [lreverse $pins]]
        }
        foreach path $paths {
            lassign $path need pins
            incr failing
            set chosen ""
            foreach pin_name $pins {
                set setup [get_property [get_pins $pin_name] slack_max]
                if {![string is double -strict $setup]} continue
                if {$setup >= $setup_floor + 2.5 * min($need, 40.0)} {
                    set chosen $pin_name
                    break
                }
            }
            if {$chosen eq ""} {
                incr skipped
                continue
            }
            if {![dict exists $plans $chosen] || [dict get $plans $chosen] < $need} {
                dict set plans $chosen $need
            }
        }
        set left_over $skipped
        if {[dict size $plans] == 0} break
        # Under global-route parasitics each insertion routes the dirty nets
        # again, so the cells may go in under placement parasitics and the
        # routes follow once for the whole pass.
        if {$insert_parasitics ne ""} {
            estimate_parasitics -placement
        }
        dict for {pin_name need} $plans {
            # The cell goes beside the pin, which on a macro lies far from the
            # instance's origin
            set pin [get_pins $pin_name]
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            insert_buffer -buffer_cell [hold_cell_for $need] -load_pins $pin -location $location \
                -buffer_name ${prefix}_${total} -net_name ${prefix}_net_$total
            incr total
        }
        if {$insert_parasitics ne ""} {
            estimate_parasitics $insert_parasitics
        }
        puts "hold on branches, pass $pass: $failing failing endpoints, [dict size $plans] delay cells, $skipped without a pin with setup room"
    }
    puts "hold on branches: $total delay cells, $left_over endpoints left to repair_timing"
    return $total
}

# Count the delay cells whose input net ends a path within a setup margin
# A hold cell on such a net costs a near-critical path its delay.
proc report_hold_cells {report margin} {
    set block [ord::get_db_block]
    set cells 0
    set tight {}
    foreach inst [$block getInsts] {
        if {![string match HB* [[$inst getMaster] getName]]} continue
        incr cells
        set pin [get_pins [$inst getName]/A]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $margin} {
            lappend tight [list [$inst getName] $slack]
        }
    }
    set channel [open $report w]
    puts $channel "delay cells: $cells, on paths with less than $margin ps of setup slack: [llength $tight]"
    foreach item [lsort -real -index 1 $tight] {
        puts $channel [format "  %-40s %8.1f" {*}$item]
    }
    close $channel
    puts "delay cells: $cells, on paths with less than $margin ps of setup slack: [llength $tight]"
}
