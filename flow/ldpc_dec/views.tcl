# ldpc_dec physical views
set design ldpc_dec
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source flow/lib/stage.tcl
source flow/lib/pins.tcl
set views_dir $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Check the pins against the pin table
set pin_file constraints/ldpc_dec_pins.csv
set moved {}
foreach pin [pin_table_bits [read_pin_table $pin_file]] {
    lassign $pin name edge layer position
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend moved "$name is missing"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$edge eq "west"} {
        set found [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set expected [list 0 [dbu $position]]
    } else {
        set found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
        set expected [list [dbu $position] 0]
    }
    if {$found ne $expected || [[$box getTechLayer] getName] ne $layer} {
        lappend moved "$name at [lmap value $found {microns $value}] on [[$box getTechLayer] getName]"
    }
}
if {[llength $moved]} {
    error "[llength $moved] pins differ from $pin_file, first [lrange $moved 0 3]"
}
puts "every pin stands where $pin_file puts it"

# Write the netlist with its supply connections, fillers left out
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $views_dir/ldpc_dec.v
puts "wrote ldpc_dec.v without [llength $fillers] filler cells"

# Find the L from the notch obstructions
# The notch is the one box that the floorplan obstructs on every layer.
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9"} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$notch eq {} || [lindex $notch 2] != [$die xMax] || [lindex $notch 3] != [$die yMax]} {
    error "no notch obstruction in the northeast corner of the die"
}
lassign $notch notch_x notch_y
set outline [list \
    [list 0 0 [$die xMax] $notch_y] \
    [list 0 $notch_y $notch_x [$die yMax]]]

# Cut a rectangle out of a list of rectangles
proc subtract {rects cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set result {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
            lappend result $rect
            continue
        }
        set ix1 [expr {max($x1, $cx1)}]
        set ix2 [expr {min($x2, $cx2)}]
        foreach piece [list \
                [list $x1 $y1 $ix1 $y2] \
                [list $ix2 $y1 $x2 $y2] \
                [list $ix1 $y1 $ix2 [expr {max($y1, $cy1)}]] \
                [list $ix1 [expr {min($y2, $cy2)}] $ix2 $y2]] {
            lassign $piece px1 py1 px2 py2
            if {$px2 > $px1 && $py2 > $py1} {
                lappend result $piece
            }
        }
    }
    return $result
}

# Collect the cuts around the pins
# A signal pin is kept clear by the layer's spacing on every side, so the
# modem reaches it from the die edge. A supply strap gets a channel across
# the whole L, since the modem's own M9 straps run over it.
set cuts [dict create]
set supply_straps 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set spacing [$layer getSpacing]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne "M9"} {
                    error "supply pin [$bterm getName] lies on [$layer getName], not M9"
                }
                set cut [list [expr {[$box xMin] - $spacing}] 0 [expr {[$box xMax] + $spacing}] [$die yMax]]
                incr supply_straps
            } else {
                set cut [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
            dict lappend cuts [$layer getName] $cut
        }
    }
}
if {$supply_straps == 0} {
    error "the block has no supply pins"
}

# Obstruct the L on every routing layer outside the cuts
set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set rects $outline
    if {[dict exists $cuts $layer]} {
        foreach cut [dict get $cuts $layer] {
            set rects [subtract $rects $cut]
        }
    }
    lappend obstructions "    LAYER $layer ;"
    foreach rect $rects {
        lappend obstructions "      RECT [join [lmap value $rect {format %.3f [microns $value]}] { }] ;"
    }
}

# Write the abstract and replace its obstructions
# write_abstract_lef obstructs the whole box, notch included, so its pins
# are kept and its obstructions are replaced by the L.
set raw $views_dir/ldpc_dec.lef.raw
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw r]
set text [read $channel]
close $channel
file delete $raw
set start [string first "\n  OBS" $text]
if {$start < 0 || ![regexp {\n  SIZE [^\n]*\n} $text]} {
    error "write_abstract_lef gave no SIZE or OBS section"
}
set head [string range $text 0 $start]
regsub {(\n  SIZE [^\n]*\n)} $head "\\1  SYMMETRY X ;\n" head
set channel [open $views_dir/ldpc_dec.lef w]
puts $channel "# Generated by flow/ldpc_dec/views.tcl from write_abstract_lef, obstructions replaced by the L"
puts -nonewline $channel $head
puts $channel "  OBS"
puts $channel [join $obstructions \n]
puts $channel "  END\nEND ldpc_dec\n\nEND LIBRARY"
close $channel
puts "wrote ldpc_dec.lef: [llength [$block getBTerms]] pins, $supply_straps supply straps, notch from ([microns $notch_x], [microns $notch_y]) free"
