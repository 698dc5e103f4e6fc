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

# No incremental global routing
# With the global router tracking changes, the threshold swaps dropped the
# wires of 36 nets on the swapped cells, and the router then stopped on
# DRT-1231 routing them (run 15). The swaps need no routing, so the routed
# wires are left alone.

# Repair setup by threshold swaps alone
# A swap between threshold flavours keeps every pin shape, so every net
# keeps its wires and the router is not needed. Run 15's routed ECO with
# sizing, buffers and delay cells (267 cells changed) needed 5,211 nets routed
# again, its own and their neighbours', and that routing stopped in its first
# pass (DRT-1231 on g_lane[24].u_lane.q_line[23]_reg/SE, a pin of a
# neighbour's scan enable net), as run 14's had twice. On run 15 the swaps
# alone mended every setup miss on the estimate, and the hold and slew misses
# that need new cells stay open. The swap also took a hold delay cell,
# HB4xp67, for a BUFx4 of another width, whose nets then had to be routed
# again and stopped the router on the same pin, so the delay cells are held
# as they are.
set_dont_touch [get_cells -filter "ref_name =~ HB*" *]
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap
unset_dont_touch [get_cells -filter "ref_name =~ HB*" *]

# Undo any swap to a master of another footprint
set undone 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old_master [lindex [dict get $before $name] 0]
    if {![vt_twins $old_master [[$inst getMaster] getName]]} {
        replace_cell [get_cells $name] $old_master
        incr undone
    }
}
puts "swaps to another footprint undone: $undone"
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

report_placement $build_dir/reports/8_eco_placement.txt
save_stage 8_eco_place
