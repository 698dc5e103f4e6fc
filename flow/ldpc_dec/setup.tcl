# ldpc_dec block settings
set design ldpc_dec
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

# Outline
# The box is square and its northeast quarter (the notch) belongs to the
# carrier equalizer. The first synthesis gave 14,229 um2 of cells, 15,932 um2
# once every flop is a scan flop, so with 11,516 um2 of macros the L needs
# 59,670 um2 at 46% and the box is 282 um.
set die_size 282.0
set notch_corner [expr {$die_size / 2.0}]
set core_margin 2.16
set row_height 0.27
set site_width 0.054

# Macros
set macro_halo 2.0
set macro_gap [expr {2.0 * $macro_halo}]
set west_strip 8.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
# The pin table places every pin. The port lists and layers by edge are
# taken from it for the floorplan check.
set pin_file constraints/ldpc_dec_pins.csv
set pin_rows [read_pin_table $pin_file]
foreach edge {west south} {
    set ${edge}_ports {}
    foreach row $pin_rows {
        if {[dict get $row edge] eq $edge} {
            lappend ${edge}_ports [dict get $row port]
            set pin_layer_$edge [dict get $row layer]
        }
    }
}

# Placement
set place_density 0.62
set shifter_density 45
set shifter_region_size 45.0
set channel_density 50

# Scan
set scan_chains 16
set scan_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_top_layers {M8 M9}

# Read the timing views, LVT first
# Placement reads the slow corner alone. The stages from the clock tree on
# set flow_corners to {slow fast} before this file, to repair hold at the fast
# corner too. RVT is read for the routed ECO, which may slow a cell on a
# short path by a threshold swap alone; every stage that repairs keeps RVT
# in its dont_use list.
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}
if {![info exists flow_corners]} {
    set flow_corners {slow}
}
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
}
foreach corner $flow_corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set corner_args {}
    if {[llength $flow_corners] > 1} {
        set corner_args [list -corner $corner]
    }
    foreach vt {LVT SLVT RVT} {
        read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty {*}$corner_args $lib_dir/$macro.lib
    }
}
