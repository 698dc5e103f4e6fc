# Floorplan and scan check of ldpc_dec
source flow/ldpc_dec/setup.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "no database to check"
}
puts "checking $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts [format "pass  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set half [dbu $notch_corner]
set top [dbu $die_size]

# Judge cells only once they are legalized on the rows
# A global placement may still spill a few cells over a blockage edge. Rows,
# blockages and obstructions are judged at every stage, so the legalizer has
# nowhere in the notch or a halo to put them.
set legal 1
set row_origin [[lindex [$block getRows] 0] getOrigin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    if {([lindex [$inst getLocation] 1] - [lindex $row_origin 1]) % [dbu $row_height]} {
        set legal 0
        break
    }
}
puts [expr {$legal ? "cells are legalized and judged" : "cells are globally placed: their spill is noted, not judged"}]
proc judged {inst} {
    return [expr {$::legal || [[$inst getMaster] isBlock] || [$inst isFixed]}]
}
set spill 0

# Check the utilization of the L
# The outline is sized for 46% at synthesis, and repair and the clock tree
# may add up to a fifth more. Filler cells are left out, since they fill
# whatever the cells leave.
set utilization_band {40.0 56.0}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {0.75 * $top * $top}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
lassign $utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the L (band %.0f to %.0f%%), cells %.0f um2, macros %.0f um2" \
        $utilization $low $high [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]

# Check that nothing of the block is in the notch
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $half $half $top $top]} {
        if {[judged $inst]} {
            lappend inside "instance [plain_name [$inst getName]]"
        } else {
            incr spill
        }
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $half $half $top $top]} {
        lappend inside "row [$row getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $half $half $top $top]} {
                lappend inside "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $half $half $top $top]} {
                lappend inside "[$net getName] strap on [[$box getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lassign [$wire getBBox] ok wx1 wy1 wx2 wy2
        if {$wx2 > $half && $wy2 > $half} {
            foreach shape [$wire getShapes] {
                if {[overlaps $shape $half $half $top $top]} {
                    lappend inside "[$net getName] wire"
                    break
                }
            }
        }
    }
}
result notch_empty [expr {[llength $inside] == 0}] \
    "[llength $inside] objects in the notch [lrange $inside 0 4]"
if {$spill} {
    puts "note  $spill globally placed cells overlap the notch edge"
}

# Check the keep-outs: a hard blockage and all nine routing layers over the notch
set hard_notch 0
set partial 0
set closed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $half && [$box yMin] <= $half && [$box xMax] >= $top && [$box yMax] >= $top} {
        set hard_notch [expr {![$blockage isSoft] && [$blockage getMaxDensity] == 0}]
    } elseif {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr partial
    } else {
        incr closed
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $half && [$box yMin] <= $half && [$box xMax] >= $top && [$box yMax] >= $top} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} {
        lappend missing $layer
    }
}
result notch_keepout [expr {$hard_notch && ![llength $missing]}] \
    "hard blockage $hard_notch, routing obstructions missing on {$missing}"
result density_fences [expr {$partial > 0 && $closed > 0}] \
    "$partial partial blockages (shifters, pin channels), $closed closed gaps between macros"

# Check the macro halos: no row and no cell within the halo of a macro
set halo [dbu $macro_halo]
set intruders {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [plain_name [$inst getName]] [$inst getBBox]]
    }
}
foreach entry $macro_boxes {
    lassign $entry name box
    set x1 [expr {[$box xMin] - $halo + 1}]
    set y1 [expr {[$box yMin] - $halo + 1}]
    set x2 [expr {[$box xMax] + $halo - 1}]
    set y2 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
            lappend intruders "row [$row getName] at $name"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {![judged $inst]} continue
    set box [$inst getBBox]
    foreach entry $macro_boxes {
        lassign $entry name macro
        if {[overlaps $box [expr {[$macro xMin] - $halo + 1}] [expr {[$macro yMin] - $halo + 1}] \
                [expr {[$macro xMax] + $halo - 1}] [expr {[$macro yMax] + $halo - 1}]]} {
            lappend intruders "[plain_name [$inst getName]] at $name"
        }
    }
}
result macro_halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows or cells inside a ${macro_halo} um halo [lrange $intruders 0 3]"

# Check the macros: where they stand, their orientation, grid and overlaps
# Every macro turns its pin edge toward the logic it serves: the two macros of
# a bank or store pair face each other, record 1 faces east and records 0 and
# 2 face west.
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.u_ram_(lo|hi)\.u_macro$} $name -> bank side]} {
        set want [expr {$side eq "lo" ? "MY" : "R0"}]
        if {$bank < 4 && !([$box yMin] >= $half && [$box xMax] <= $half)} {
            lappend problems "$name is not on the northwest arm"
        }
        if {$bank >= 4 && !([$box xMin] >= $half && [$box yMax] <= $half)} {
            lappend problems "$name is not on the southeast arm"
        }
    } elseif {[regexp {^u_in\.u_store\.g_ram\[(\d+)\]\.u_ram\.u_macro$} $name -> beat]} {
        set want [expr {$beat % 2 ? "R0" : "MY"}]
        if {[$box xMax] > $half / 2 || [$box yMax] > $half} {
            lappend problems "$name is not by the west edge"
        }
    } elseif {[regexp {^u_rec\.g_ram\[(\d+)\]\.u_ram\.u_macro$} $name -> part]} {
        set want [expr {$part == 1 ? "MY" : "R0"}]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set region [expr {$centre_y > $half ? 0 : ($centre_x > $half ? 2 : 1)}]
        if {$region != $part} {
            lappend problems "$name is not in its part of the L"
        }
    } else {
        lappend problems "$name matches no floorplan rule"
        continue
    }
    if {$orient ne $want} {
        lappend problems "$name is $orient, not $want"
    }
    if {![$inst isFixed]} {
        lappend problems "$name is not fixed"
    }
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [dbu $site_width] || [$box yMin] % [dbu [expr {8 * $row_height}]]} {
        lappend problems "$name is off the site grid or the M4 tracks"
    }
    foreach entry $macro_boxes {
        lassign $entry other other_box
        if {$other ne $name && [overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
            lappend problems "$name overlaps $other"
        }
    }
}
result macros [expr {[llength $macro_boxes] == 23 && [llength $problems] == 0}] \
    "[llength $macro_boxes] macros, [llength $problems] problems [lrange $problems 0 3]"

# Check the pin sides and layers
set wrong {}
foreach bterm [$block getBTerms] {
    set name [plain_name [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set west [string match dm_* $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$west && ([$box xMin] != 0 || $layer ne $pin_layer_west)} {
                lappend wrong "$name at [microns [$box xMin]] [microns [$box yMin]] on $layer"
            }
            if {!$west && ([$box yMin] != 0 || $layer ne $pin_layer_south)} {
                lappend wrong "$name at [microns [$box xMin]] [microns [$box yMin]] on $layer"
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend wrong "$name has no pin"
    }
}
result pin_sides [expr {[llength $wrong] == 0}] \
    "dm_ on the west edge ($pin_layer_west), the rest on the south edge ($pin_layer_south), [llength $wrong] wrong [lrange $wrong 0 3]"

# Check the pin order along each edge against the flow's port lists
proc expected_pins {ports} {
    set bits [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [plain_name [$bterm getName]]
        set base $name
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        dict lappend bits $base [list $name $bit]
    }
    set names {}
    foreach port $ports {
        if {[dict exists $bits $port]} {
            foreach item [lsort -integer -decreasing -index 1 [dict get $bits $port]] {
                lappend names [lindex $item 0]
            }
        }
    }
    return $names
}
set west_found {}
set south_found {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        if {[$box xMin] == 0} {
            lappend west_found [list [expr {-[$box yMin]}] [plain_name [$bterm getName]]]
        } else {
            lappend south_found [list [$box xMin] [plain_name [$bterm getName]]]
        }
    }
}
set west_order [lmap item [lsort -integer -index 0 $west_found] {lindex $item 1}]
set south_order [lmap item [lsort -integer -index 0 $south_found] {lindex $item 1}]
result pin_order [expr {$west_order eq [expected_pins $west_ports] && $south_order eq [expected_pins $south_ports]}] \
    "west edge from north to south and south edge from west to east, in the flow's port order"

# Check the routing layers: signals up to M7, the supply on M8 and M9
set layer_problems {}
if {[lindex $signal_layers end] ne "M7" || [lindex $clock_layers end] ne "M7"} {
    lappend layer_problems "flow routes signals up to [lindex $signal_layers end]"
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        lappend layer_problems "no $supply net"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne "M9"} {
        lappend layer_problems "$supply pins on {[lsort -unique $pin_layers]}"
    }
    set strap_layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend strap_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach layer $supply_top_layers {
        if {$layer ni $strap_layers} {
            lappend layer_problems "$supply has no straps on $layer"
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [[$decoder getLayer] getName]
        if {$layer in {M8 M9}} {
            lappend layer_problems "[$net getName] routed on $layer"
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9}} {
                lappend layer_problems "[$bterm getName] pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
result routing_layers [expr {[llength $layer_problems] == 0}] \
    "signals M2 to M7, supply pins on M9, [llength $layer_problems] problems [lrange $layer_problems 0 3]"

# Trace the scan chains from each scan_in through buffers to scan_out
# The routed ECO may swap a scan flop to another threshold flavour, so each
# scan master counts in every flavour.
set scan_masters {}
foreach master [dict values $scan_map] {
    foreach flavour {L SL R} {
        lappend scan_masters [regsub {_L$} $master _$flavour]
    }
}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
# The scan inputs and scan_out ports a net reaches through buffers and inverters
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [plain_name [$port getName]]]} {
                lappend found [plain_name [$port getName]]
            }
        }
        foreach iterm [next_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::scan_masters && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}
set chain_problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend chain_problems "no scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended 0
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend chain_problems "chain $chain forks or stops after [llength $next] ways at [plain_name $last]"
            break
        }
        set next [lindex $next 0]
        if {$next eq "scan_out\[$chain\]"} {
            set ended 1
            break
        }
        if {[string match scan_out* $next]} {
            lappend chain_problems "chain $chain ends on $next"
            break
        }
        set name [$next getName]
        if {[dict get $flops $name]} {
            lappend chain_problems "[plain_name $name] is on two chains"
            break
        }
        dict set flops $name [expr {$chain + 1}]
        incr length
        set last $name
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[string match *stage1* $last]} {
        lappend chain_problems "chain $chain ends on [plain_name $last]"
    }
    lappend lengths $length
}
set unchained 0
dict for {name chain} $flops {
    if {!$chain} {
        incr unchained
    }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result scan_chains [expr {[llength $lengths] == $scan_chains && !$unchained && ![llength $plain_flops] && ![llength $chain_problems] && $spread <= 1}] \
    "[llength $lengths] chains of [lsort -integer -unique $lengths] flops, $unchained scan flops off every chain, [llength $plain_flops] flops without scan, [lrange $chain_problems 0 3]"

# Check that every scan enable reaches scan_en
set enable_net [[$block findBTerm scan_en] getNet]
set reached [dict create]
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [next_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend pending [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            dict set reached [$inst getName] 1
        }
    }
}
set open_enables 0
dict for {name chain} $flops {
    if {![dict exists $reached $name]} {
        incr open_enables
    }
}
result scan_enable [expr {$open_enables == 0}] "$open_enables scan flops whose SE is not driven from scan_en"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
