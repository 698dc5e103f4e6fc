# ldpc_dec floorplan
source flow/ldpc_dec/setup.tcl
source flow/ldpc_dec/scan.tcl

# Read the technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# Read the netlist
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# Remove the synthesis buffers, so that repair sizes them from placement
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend synthesis_buffers [get_cells [$inst getName]]
    }
}
if {[llength $synthesis_buffers]} {
    remove_buffers {*}$synthesis_buffers
}

# Block the notch before the rows are made, so that no row enters it
set die_box [odb::Rect]
$die_box init 0 0 [dbu $die_size] [dbu $die_size]
$block setDieArea $die_box
set half $notch_corner
set notch_keepout [expr {$half - $core_margin}]
create_blockage -region [list $notch_keepout $notch_keepout $die_size $die_size]

# Make the die, rows and tracks
set core_edge [expr {$die_size - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_margin $core_margin $core_edge $core_edge]
source $platform_dir/openRoad/make_tracks.tcl

# Obstruct every routing layer over the notch
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [dbu $half] [dbu $half] [dbu $die_size] [dbu $die_size]
}

# Macro origins go on the site grid in x, and on rows and M4 tracks in y
set macro_grid_y [expr {8 * $row_height}]
proc place_on_grid {inst x y orient} {
    set x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
    set y [expr {round($y / $::macro_grid_y) * $::macro_grid_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Size the macros from their LEF
foreach macro $macro_masters {
    set master [[ord::get_db] findMaster $macro]
    set width($macro) [microns [$master getWidth]]
    set height($macro) [microns [$master getHeight]]
}

# Place the posterior banks
# Banks 0 to 3 fill the lower edge of the northwest arm and banks 4 to 7 the
# upper edge of the southeast arm. The two macros of a bank face each other
# over a channel that holds the bank registers.
set core_right [microns [[$block getCoreArea] xMax]]
set core_top [microns [[$block getCoreArea] yMax]]
set arm_width [expr {min($notch_keepout - $core_margin, $core_right - $half - $core_margin)}]
set bank_pitch [expr {($arm_width + $macro_gap) / 4.0}]
set bank_channel [expr {$bank_pitch - $macro_gap - 2.0 * $width(fakeregfile_128x64)}]
foreach entry [find_macros fakeregfile_128x64 {^g_bank\[(\d+)\]\.u_bank\.u_ram_(lo|hi)\.u_macro$}] {
    lassign $entry inst bank half_word
    if {$bank < 4} {
        set x [expr {$core_margin + $bank * $bank_pitch}]
        set y [expr {$half + $core_margin}]
    } else {
        set x [expr {$half + $core_margin + ($bank - 4) * $bank_pitch}]
        set y [expr {$half - $core_margin - $height(fakeregfile_128x64) - $macro_grid_y / 2.0}]
    }
    if {$half_word eq "lo"} {
        place_on_grid $inst $x $y MY
    } else {
        place_on_grid $inst [expr {$x + $width(fakeregfile_128x64) + $bank_channel}] $y R0
    }
}

# Place the combining store
# The four store macros stand in two mirrored pairs on the west edge, beside
# the dm_ pins, with a strip left free for the port logic.
set store_x [expr {$core_margin + $west_strip}]
foreach entry [find_macros fakeram_256x64 {^u_in\.u_store\.g_ram\[(\d+)\]\.u_ram\.u_macro$}] {
    lassign $entry inst beat
    set y [expr {$core_margin + ($beat / 2) * ($height(fakeram_256x64) + $macro_gap)}]
    if {$beat % 2 == 0} {
        place_on_grid $inst $store_x $y MY
    } else {
        place_on_grid $inst [expr {$store_x + $width(fakeram_256x64) + $bank_channel}] $y R0
    }
}
set store_right [expr {$store_x + 2.0 * $width(fakeram_256x64) + $bank_channel}]

# Place the check records, one beside each third of the lanes
foreach entry [find_macros fakeram_256x128 {^u_rec\.g_ram\[(\d+)\]\.u_ram\.u_macro$}] {
    lassign $entry inst part
    switch $part {
        0 {
            set x [expr {$half - $core_margin - $width(fakeram_256x128)}]
            set y [expr {$core_top - $height(fakeram_256x128) - $macro_grid_y / 2.0}]
            place_on_grid $inst $x $y R0
        }
        1 {
            place_on_grid $inst [expr {$store_right + $macro_gap}] $core_margin MY
        }
        2 {
            place_on_grid $inst [expr {$core_right - $width(fakeram_256x128)}] $core_margin R0
        }
    }
}

# Check that every macro was found and placed legally
check_macros_legal

# Check the pin table against the netlist
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [plain_name [$bterm getName]] $bterm
}
set pins [pin_table_bits $pin_rows]
set listed [dict create]
foreach pin $pins {
    set name [lindex $pin 0]
    if {[dict exists $listed $name]} {
        error "$pin_file: $name is listed twice"
    }
    if {![dict exists $ports $name]} {
        error "$pin_file: $name is not a port of $design"
    }
    dict set listed $name 1
}
set missing [lmap name [dict keys $ports] {
    if {[dict exists $listed $name]} continue
    set name
}]
if {[llength $missing]} {
    error "$pin_file: [llength $missing] ports have no row, first [lrange $missing 0 3]"
}

# Check that no two pins share a track
set pitch_pins [dict create]
foreach pin $pins {
    lassign $pin name edge layer position
    dict lappend pitch_pins "$edge $layer" [list $name $position]
}
dict for {key entries} $pitch_pins {
    lassign $key edge layer
    set pitch [microns [[$tech findLayer $layer] getPitch]]
    set entries [lsort -real -index 1 $entries]
    foreach first [lrange $entries 0 end-1] second [lrange $entries 1 end] {
        set gap [expr {[lindex $second 1] - [lindex $first 1]}]
        if {$gap < $pitch - 1e-6} {
            error "$pin_file: [lindex $first 0] and [lindex $second 0] are [format %.3f $gap] um apart on the $edge edge, less than the $layer pitch of $pitch um"
        }
    }
}

# Check that positions follow the order
# The west edge runs from its north end and the south edge from its west end.
set last_pin [dict create]
foreach pin $pins {
    lassign $pin name edge layer position
    set along [expr {$edge eq "west" ? -$position : $position}]
    if {[dict exists $last_pin $edge]} {
        lassign [dict get $last_pin $edge] last_name last_along
        if {$along <= $last_along} {
            error "$pin_file: $name at $position um comes after $last_name in the $edge edge order"
        }
    }
    dict set last_pin $edge [list $name $along]
}
# Place the pins and check that none was moved to a track
foreach pin $pins {
    lassign $pin name edge layer position
    if {$edge eq "west"} {
        place_pin -pin_name $name -layer $layer -location [list 0 $position] \
            -pin_size {0.2 0.024} -force_to_die_boundary
    } else {
        place_pin -pin_name $name -layer $layer -location [list $position 0] \
            -pin_size {0.024 0.2} -force_to_die_boundary
    }
    set box [lindex [[lindex [[dict get $ports $name] getBPins] 0] getBoxes] 0]
    set centre [expr {$edge eq "west" ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    if {$centre != 2 * [dbu $position]} {
        error "$pin_file: $name at $position um is off the $layer tracks, placed at [microns [expr {$centre / 2}]] um"
    }
}
puts "placed [llength $pins] pins from [file tail $pin_file]"

# Insert taps and endcaps
# Endcaps are taps in this kit, so short rows beside macros and at the notch
# edges still get one.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Lower the density over the shifters at the inner corner
set corner_low [expr {$notch_keepout - $shifter_region_size}]
create_blockage -region [list $corner_low $corner_low $notch_keepout $notch_keepout] \
    -max_density $shifter_density

# Fence the gaps between macros
# A channel that macro pins face keeps half its sites free for the hold
# buffers that the macro inputs will need. A narrower gap between the backs
# of two macros is closed. These fences hold for global placement only, the
# placement step opens them to the legalizer and the repair steps.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set channels 0
set gaps 0
foreach first $macros {
    foreach second $macros {
        if {[$first xMax] < [$second xMin]} {
            set low [expr {max([$first yMin], [$second yMin])}]
            set high [expr {min([$first yMax], [$second yMax])}]
            set region [list [$first xMax] $low [$second xMin] $high]
            set gap [expr {[$second xMin] - [$first xMax]}]
        } elseif {[$first yMax] < [$second yMin]} {
            set low [expr {max([$first xMin], [$second xMin])}]
            set high [expr {min([$first xMax], [$second xMax])}]
            set region [list $low [$first yMax] $high [$second yMin]]
            set gap [expr {[$second yMin] - [$first yMax]}]
        } else {
            continue
        }
        if {$high - $low < [dbu $macro_gap]} continue
        set gap [microns $gap]
        set region [lmap value $region {microns $value}]
        if {$gap <= $macro_gap + 1.0} {
            create_blockage -region $region
            incr gaps
        } elseif {$gap <= $bank_channel + 1.0} {
            create_blockage -region $region -max_density $channel_density
            incr channels
        }
    }
}
puts "fenced $channels pin channels and $gaps gaps between macros"

# Replace every flop by its scan twin
replace_scan_flops

save_stage 2_floorplan
