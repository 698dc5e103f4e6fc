# ldpc_dec timing ECO on the routed database
set flow_corners {slow fast}
source flow/ldpc_dec/setup.tcl
source flow/ldpc_dec/eco_timing.tcl
source flow/ldpc_dec/hold.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE*}

# Master, place and connections of a cell
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] $pins]
}

# Two masters of one cell in different threshold flavours, whose layouts
# differ only in the implant layers
proc vt_twins {a b} {
    set pattern {_ASAP7_75t_(L|SL|R)$}
    return [expr {[regsub $pattern $a {}] eq [regsub $pattern $b {}]}]
}

open_stage 8_route
set_dont_use $dont_use
set block [ord::get_db_block]

# Read the routed parasitics at both corners
# The SPEF comes from eco_extract.tcl in a session of its own. Extraction
# drops the router's patches, and the router then finds markers all over a
# database that was extracted in the same session.
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/8_route.spef
}
set ::clock_tree_built 1
read_constraints constraints/ldpc_dec_func.sdc
puts "timing of the routed design before the ECO:"
report_eco_timing $build_dir/reports/8_eco_before.txt

# Note every cell's master, place and connections
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Track the nets that the repairs change
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_macro_extension 2
global_route -start_incremental

# Repair slew and capacitance
# scan_en is released, so that the scan-enable nets are sized too. The 10%
# margins cover the gap between this extraction and sign-off's own, which
# read one output at 23.1 fF against its 23.04 fF limit at the fast corner.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Repair setup by threshold swaps, then by sizing
# A swap between threshold flavours keeps every pin shape, so its nets keep
# their wires, and most of run 14's setup misses went this way (48 swaps,
# 2 resized cells). Sizing changes the pins and its nets are routed again.
# A routed database has no global routes, and buffering stops on them
# (RSZ-0074).
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap

# Repair hold with delay cells at the failing endpoints
# The setup margin keeps the delay cells off every path within 20 ps of its
# setup limit, so the paths that setup repair mended stay mended. The second
# pass, with scan_en released, adds the shift paths through SI.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_hold_on_branches hold_eco_branch 5 30
repair_timing -hold -hold_margin 5 -setup_margin 20
unset_case_analysis [get_ports scan_en]
repair_hold_on_branches hold_eco_shift 5 30
repair_timing -hold -hold_margin 5 -setup_margin 20

# Buffer the hold endpoints that repair left
set hold_cell HB2xp67_ASAP7_75t_L
set index 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < 40} {
        puts "hold left at [get_full_name $pin]: setup slack $setup_slack ps leaves no room"
        continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [lmap value [$inst getLocation] {microns $value}] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
}
puts "hold buffers inserted by endpoint: $index"
set_case_analysis 0 [get_ports scan_en]
set_dont_use $dont_use
report_eco_timing $build_dir/reports/8_eco_repaired.txt

# Legalize the new and resized cells alone
# Every cell whose master and place are unchanged is locked around the
# placer, so that only the cells the repairs touched can move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set old_state [dict get $before $name]
    set state [cell_state $inst]
    if {[lrange $old_state 1 3] eq [lrange $state 1 3] && [vt_twins [lindex $old_state 0] [lindex $state 0]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The router found no access point on the pin of an untouched flop
# (DRT-1231) when a new cell stood against it, so new and resized cells keep
# a site free on each side.
set loose {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    set_placement_padding -instances [get_cells $loose] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "cells held in place: [llength $locked]"

# Find the nets whose pins changed or moved
# A moved or resized cell changes every net on it. A cell that only changed
# connections, such as a load moved behind a new buffer, changes the nets on
# those pins alone.
set touched [dict create]
set changed {}
set vt_swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    set pins [lindex $state 4]
    set old_pins {}
    if {[dict exists $before $name]} {
        set old_state [dict get $before $name]
        dict unset before $name
        if {$old_state eq $state} continue
        set old_pins [lindex $old_state 4]
        # A swap between threshold flavours keeps every pin shape, so the
        # wires stay as they are
        if {[lrange $old_state 1 4] eq [lrange $state 1 4] && [vt_twins [lindex $old_state 0] [lindex $state 0]]} {
            incr vt_swaps
            continue
        }
        if {[lrange $old_state 0 3] eq [lrange $state 0 3]} {
            foreach {pin net_name} $old_pins {
                if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net_name} {
                    dict set touched $net_name 1
                }
            }
            foreach {pin net_name} $pins {
                if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net_name} {
                    dict set touched $net_name 1
                }
            }
            continue
        }
    }
    lappend changed $inst
    foreach {pin net_name} [concat $old_pins $pins] {
        dict set touched $net_name 1
    }
}
dict for {name state} $before {
    foreach {pin net_name} [lindex $state 4] {
        dict set touched $net_name 1
    }
}

# Add the nets of the changed cells' neighbours
# The router found no access point on an untouched neighbour's pin
# (DRT-1231) once a resized or new cell stood beside it, so every cell within
# 1 um of a changed one gets its nets routed again too.
set reach [dbu 1.0]
set tile [dbu 10.0]
set tiles [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    for {set tx [expr {([$box xMin] - $reach) / $tile}]} {$tx <= ([$box xMax] + $reach) / $tile} {incr tx} {
        for {set ty [expr {([$box yMin] - $reach) / $tile}]} {$ty <= ([$box yMax] + $reach) / $tile} {incr ty} {
            dict lappend tiles "$tx,$ty" [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]"
    if {![dict exists $tiles $key]} continue
    foreach area [dict get $tiles $key] {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
        incr neighbours
        break
    }
}
puts "cells swapped to another threshold in place: $vt_swaps"
puts "cells changed: [llength $changed], neighbours within 1 um: $neighbours"

# Drop their wires
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "nets routed again after the ECO: $rerouted"

# Route the changed nets globally
# eco_route.tcl routes them in detail in a session of its own, without the
# timing data of this one.
global_route -end_incremental
report_placement $build_dir/reports/8_eco_placement.txt
save_stage 8_eco_place
