# Four ldpc_dec instances in a stand-in modem floorplan
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(DROPIN_DIR)
set lef $::env(DROPIN_LEF)
set mirror $::env(DROPIN_MIRROR)
set channel_um $::env(DROPIN_CHANNEL_UM)
set access_um $::env(DROPIN_ACCESS_UM)
set grid_script $::env(DROPIN_GRID)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts [format "pass  %-16s %s" $name $detail]
    } else {
        puts [format "FAIL  %-16s %s" $name $detail]
        incr ::failures
    }
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc grow {rect amount} {
    lassign $rect x1 y1 x2 y2
    return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

proc um {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# Read the kit's technology and the block abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster ldpc_dec]
if {$master eq "NULL"} {
    error "$lef has no macro ldpc_dec"
}
set width [$master getWidth]
set height [$master getHeight]
puts "read [file tail $lef]: ldpc_dec is [um $width] x [um $height] um"

# Read the M9 supply grid as the block's grid script states it
set grid_line ""
set channel [open $grid_script r]
foreach line [split [read $channel] \n] {
    if {[regexp {^add_pdn_stripe .*-layer M9 } $line]} {
        set grid_line $line
    }
}
close $channel
foreach option {width spacing pitch} {
    if {![regexp -- "-$option (\[0-9.\]+)" $grid_line -> value]} {
        error "$grid_script states no M9 -$option"
    }
    set strap_$option [expr {round($value * 1000)}]
}
puts "M9 grid of [file tail $grid_script]: [um $strap_width] um straps at [um $strap_pitch] um pitch per net, [um $strap_spacing] um apart"

# Read the kit's routing tracks
set tracks [dict create]
set channel [open $platform_dir/openRoad/make_tracks.tcl r]
foreach line [split [read $channel] \n] {
    if {[regexp {^make_tracks (M\d) -x_offset ([0-9.]+) -x_pitch ([0-9.]+) -y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $line -> layer x_offset x_pitch y_offset y_pitch]} {
        dict set tracks $layer [lmap value [list $x_offset $x_pitch $y_offset $y_pitch] {expr {round($value * 1000)}}]
    }
}
close $channel

# Collect the abstract's shapes in its own frame
set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]
set shapes {}
foreach box [$master getObstructions] {
    lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] OBS]
}
set signal_pins {}
set straps {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend shapes [list $layer $rect [$mterm getName]]
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend straps [list [$mterm getName] $layer $rect]
            } else {
                lappend signal_pins [list [$mterm getName] $layer $rect]
            }
        }
    }
}
puts "[llength $signal_pins] signal pins, [llength $straps] supply straps, [llength $shapes] shapes"

# Check that nothing of the block lies in the notch
set in_notch {}
foreach shape $shapes {
    lassign $shape layer rect owner
    if {[overlap $rect $notch]} {
        dict incr in_notch $layer
    }
}
result notch_free [expr {[dict size $in_notch] == 0}] \
    "notch ([um [lindex $notch 0]], [um [lindex $notch 1]]) to ([um $width], [um $height]) free on every layer, shapes in it by layer: $in_notch"

# Check the supply straps against the stated grid
set supply_faults {}
set strap_x [dict create]
foreach strap $straps {
    lassign $strap net layer rect
    lassign $rect x1 y1 x2 y2
    if {$layer ne "M9"} {
        lappend supply_faults "$net strap on $layer"
    }
    if {$x2 - $x1 != $strap_width} {
        lappend supply_faults "$net strap [um [expr {$x2 - $x1}]] um wide"
    }
    dict lappend strap_x $net $x1
}
foreach net {VDD VSS} {
    if {![dict exists $strap_x $net]} {
        lappend supply_faults "no $net strap"
        continue
    }
    set edges [lsort -integer -unique [dict get $strap_x $net]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        if {$right - $left != $strap_pitch} {
            lappend supply_faults "$net straps at [um $left] and [um $right] um"
        }
    }
}
if {[dict exists $strap_x VDD] && [dict exists $strap_x VSS]} {
    set pair [expr {([lindex [lsort -integer [dict get $strap_x VDD]] 0] - [lindex [lsort -integer [dict get $strap_x VSS]] 0]) % $strap_pitch}]
    if {$pair != $strap_width + $strap_spacing} {
        lappend supply_faults "VDD lies [um $pair] um after VSS, not [um [expr {$strap_width + $strap_spacing}]]"
    }
}
result supply_straps [expr {[llength $supply_faults] == 0}] \
    "VDD and VSS on M9, [um $strap_width] um wide at [um $strap_pitch] um, [llength $supply_faults] faults [lrange $supply_faults 0 3]"

# Place the four carriers
# Each column holds a carrier at R0 and one mirrored above it, so the two
# equalizers meet in the channel between them. Origins lie on the strap
# pitch, and a mirrored row is moved by what puts its pins back on the tracks.
proc track_shift {layer axis size} {
    lassign [dict get $::tracks $layer] x_offset x_pitch y_offset y_pitch
    set offset [expr {$axis eq "x" ? $x_offset : $y_offset}]
    set pitch [expr {$axis eq "x" ? $x_pitch : $y_pitch}]
    return [expr {((2 * $offset - $size) % $pitch + $pitch) % $pitch}]
}
set channel_dbu [expr {round($channel_um * 1000)}]
set step_x [expr {int(ceil(double($width + $channel_dbu) / $strap_pitch)) * $strap_pitch}]
set step_y [expr {int(ceil(double($height + $channel_dbu) / $strap_pitch)) * $strap_pitch}]
set mirror_x 0
set mirror_y 0
if {$mirror in {MX R180}} {
    set mirror_y [track_shift M4 y $height]
}
if {$mirror in {MY R180}} {
    set mirror_x [track_shift M5 x $width]
}
set carriers [list \
    [list c0 R0 $strap_pitch $strap_pitch] \
    [list c1 $mirror [expr {$strap_pitch + $mirror_x}] [expr {$strap_pitch + $step_y + $mirror_y}]] \
    [list c2 R0 [expr {$strap_pitch + $step_x}] $strap_pitch] \
    [list c3 $mirror [expr {$strap_pitch + $step_x + $mirror_x}] [expr {$strap_pitch + $step_y + $mirror_y}]]]
set die [list 0 0 [expr {2 * $strap_pitch + $step_x + $width + $mirror_x}] [expr {2 * $strap_pitch + $step_y + $height + $mirror_y}]]

set netlist $work_dir/modem.v
set channel [open $netlist w]
puts $channel "// Generated by scripts/dropin.tcl\nmodule modem ();"
foreach carrier $carriers {
    puts $channel "  ldpc_dec [lindex $carrier 0] ();"
}
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design modem
set block [ord::get_db_block]
set die_rect [odb::Rect]
$die_rect init {*}$die
$block setDieArea $die_rect
set tech [ord::get_db_tech]

# Map a rectangle of the abstract into the modem
proc place_rect {rect orient x y} {
    lassign $rect x1 y1 x2 y2
    set w $::width
    set h $::height
    switch $orient {
        R0 {return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
        MX {return [list [expr {$x + $x1}] [expr {$y + $h - $y2}] [expr {$x + $x2}] [expr {$y + $h - $y1}]]}
        MY {return [list [expr {$x + $w - $x2}] [expr {$y + $y1}] [expr {$x + $w - $x1}] [expr {$y + $y2}]]}
        R180 {return [list [expr {$x + $w - $x2}] [expr {$y + $h - $y2}] [expr {$x + $w - $x1}] [expr {$y + $h - $y1}]]}
    }
    error "orientation $orient is not handled"
}

# Place each carrier and block its notch for the equalizer
set footprints {}
set equalizers {}
foreach carrier $carriers {
    lassign $carrier name orient x y
    place_inst -name $name -location [list [um $x] [um $y]] -orientation $orient -status FIRM
    set box [[$block findInst $name] getBBox]
    if {[list [$box xMin] [$box yMin]] ne [list $x $y]} {
        error "$name is placed at [$box xMin] [$box yMin], not at $x $y"
    }
    set equalizer [place_rect $notch $orient $x $y]
    dict set equalizers $name $equalizer
    create_blockage -region [lmap value $equalizer {um $value}]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$equalizer
    }
    set arms [list [list 0 0 $width [expr {$height / 2}]] [list 0 [expr {$height / 2}] [expr {$width / 2}] $height]]
    dict set footprints $name [lmap arm $arms {place_rect $arm $orient $x $y}]
}
write_def $work_dir/modem.def
puts "placed [join [lmap carrier $carriers {format "%s %s at (%s, %s)" {*}[lrange $carrier 0 1] [um [lindex $carrier 2]] [um [lindex $carrier 3]]}] {, }] in a die of [um [lindex $die 2]] x [um [lindex $die 3]] um"

# Check the orientations against the abstract's symmetry
set refused {}
foreach carrier $carriers {
    lassign $carrier name orient
    if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY])} {
        lappend refused "$name $orient"
    }
}
result orientation [expr {[llength $refused] == 0}] "orientations allowed by the abstract's SYMMETRY, refused: $refused"

# Check that carriers and equalizers do not overlap and stay inside the die
set regions {}
dict for {name arms} $footprints {
    foreach arm $arms {
        lappend regions [list $name $arm]
    }
    lappend regions [list "$name equalizer" [dict get $equalizers $name]]
}
set overlaps {}
foreach first $regions {
    foreach second $regions {
        if {[lindex $first 0] >= [lindex $second 0]} continue
        if {[overlap [lindex $first 1] [lindex $second 1]]} {
            lappend overlaps "[lindex $first 0] / [lindex $second 0]"
        }
    }
    lassign [lindex $first 1] x1 y1 x2 y2
    if {$x1 < 0 || $y1 < 0 || $x2 > [lindex $die 2] || $y2 > [lindex $die 3]} {
        lappend overlaps "[lindex $first 0] leaves the die"
    }
}
foreach carrier $carriers {
    lassign $carrier name orient x y
    set equalizer [dict get $equalizers $name]
    foreach shape $shapes {
        lassign $shape layer rect owner
        if {[overlap [place_rect $rect $orient $x $y] $equalizer]} {
            lappend overlaps "$name $owner on $layer / its equalizer"
            break
        }
    }
}
result overlap [expr {[llength $overlaps] == 0}] "carriers, equalizers and the die edge, [llength $overlaps] overlaps [lrange $overlaps 0 3]"

# Check that every signal pin can be reached on its layer from outside the carrier
# A pin must touch the outline, sit on a modem track of its layer, be clear
# of its own obstructions by the layer's spacing, and face a corridor of the
# access depth that no neighbour, equalizer or die edge covers.
set access [expr {round($access_um * 1000)}]
set unreachable {}
foreach carrier $carriers {
    lassign $carrier name orient x y
    set obstacles {}
    dict for {other arms} $footprints {
        if {$other ne $name} {
            lappend obstacles {*}$arms
        }
    }
    lappend obstacles {*}[dict values $equalizers]
    foreach pin $signal_pins {
        lassign $pin pin_name layer rect
        set spacing [[$tech findLayer $layer] getSpacing]
        lassign $rect x1 y1 x2 y2
        foreach shape $shapes {
            lassign $shape shape_layer shape_rect owner
            if {$shape_layer eq $layer && $owner eq "OBS" && [overlap [grow $rect [expr {$spacing - 1}]] $shape_rect]} {
                lappend unreachable "$name/$pin_name under an obstruction"
                break
            }
        }
        if {$x1 == 0} {
            set corridor [list [expr {-$access}] [expr {$y1 - $spacing}] $x1 [expr {$y2 + $spacing}]]
        } elseif {$y1 == 0} {
            set corridor [list [expr {$x1 - $spacing}] [expr {-$access}] [expr {$x2 + $spacing}] $y1]
        } elseif {$x2 == $width} {
            set corridor [list $x2 [expr {$y1 - $spacing}] [expr {$width + $access}] [expr {$y2 + $spacing}]]
        } elseif {$y2 == $height} {
            set corridor [list [expr {$x1 - $spacing}] $y2 [expr {$x2 + $spacing}] [expr {$height + $access}]]
        } else {
            lappend unreachable "$name/$pin_name off the outline"
            continue
        }
        set placed [place_rect $rect $orient $x $y]
        set corridor [place_rect $corridor $orient $x $y]
        lassign $corridor cx1 cy1 cx2 cy2
        if {$cx1 < 0 || $cy1 < 0 || $cx2 > [lindex $die 2] || $cy2 > [lindex $die 3]} {
            lappend unreachable "$name/$pin_name faces the die edge"
        }
        foreach obstacle $obstacles {
            if {[overlap $corridor $obstacle] || [overlap $placed $obstacle]} {
                lappend unreachable "$name/$pin_name covered"
                break
            }
        }
        lassign [dict get $tracks $layer] x_offset x_pitch y_offset y_pitch
        lassign $placed px1 py1 px2 py2
        if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
            set off [expr {(($py1 + $py2) / 2 - $y_offset) % $y_pitch}]
        } else {
            set off [expr {(($px1 + $px2) / 2 - $x_offset) % $x_pitch}]
        }
        if {$off != 0} {
            lappend unreachable "$name/$pin_name off the $layer tracks by [um $off] um"
        }
    }
}
result pin_access [expr {[llength $unreachable] == 0}] \
    "[llength $signal_pins] pins in each of [llength $carriers] carriers, [um $access] um corridors, [llength $unreachable] unreachable [lrange $unreachable 0 3]"

# Check that every carrier's straps lie on one modem grid
# The modem's grid takes its phase from c0, with VDD one strap and one
# spacing after VSS as in the block.
set phase [dict create]
lassign [lindex $carriers 0] - first_orient first_x first_y
foreach strap $straps {
    lassign $strap net layer rect
    set left [lindex [place_rect $rect $first_orient $first_x $first_y] 0]
    dict set phase $net [expr {$left % $strap_pitch}]
}
set off_grid {}
foreach carrier $carriers {
    lassign $carrier name orient x y
    foreach strap $straps {
        lassign $strap net layer rect
        set left [lindex [place_rect $rect $orient $x $y] 0]
        if {$left % $strap_pitch != [dict get $phase $net]} {
            lappend off_grid "$name $net at [um $left]"
        }
    }
}
result supply_grid [expr {[llength $off_grid] == 0}] \
    "VSS at [um [dict get $phase VSS]] and VDD at [um [dict get $phase VDD]] um modulo [um $strap_pitch], [llength $off_grid] straps off the grid [lrange $off_grid 0 3]"

if {$failures} {
    puts "dropin FAIL: $failures of 6 checks"
    exit 1
}
puts "dropin PASS: four carriers at R0 and $mirror"
