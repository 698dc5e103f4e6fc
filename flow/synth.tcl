# Synthesis of ldpc_dec
yosys -import

set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set common_dir $::env(FLOW_HOME)/platforms/common

# collect the slow-corner libraries, LVT first
set cell_libs {}
foreach vt {LVT SLVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    lappend macro_libs $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL, sharing one module between identical instances
set slang_args [list --keep-hierarchy --ignore-assertions -D SYNTHESIS -j $threads --top $design {*}$::env(RTL_FILES)]
if {[catch {read_slang --disable-instance-caching=false {*}$slang_args} message]} {
    puts "shared modules failed ($message), reading every instance apart"
    design -reset
    foreach lib [concat $cell_libs $macro_libs] {
        read_liberty -overwrite -setattr liberty_cell -lib $lib
    }
    read_slang {*}$slang_args
}
hierarchy -check -top $design

# keep each unit of the top as one module until mapping
set units {}
foreach type [tee -q -s result.string select -list-mod $design/c:* %M] {
    set type [string trimleft $type \\]
    if {[tee -q -s result.string select -list-mod =A:liberty_cell =$type %i] ne ""} continue
    lappend units $type
    setattr -mod -set keep_hierarchy 1 $type
}
puts "units kept until mapping: [llength $units]"

# Keep the copies of a register apart
# The RTL copies some broadcast registers so that each copy drives part of
# the fanout (registers in generate blocks named g_copy). Equal registers
# would otherwise be merged into one.
yosys proc
set copies [tee -q -s result.string select -list w:*g_copy* %ci1 t:\$dff %i]
if {![llength $copies]} {
    error "no register copies found under g_copy"
}
setattr -set keep 1 {*}$copies
puts "register copies kept apart: [llength $copies]"

# run the generic synthesis
set extra_map $common_dir/lcu_kogge_stone.v
synth -top $design -flatten -run :fine -extra-map $extra_map
synth -top $design -noabc -run fine:check -extra-map $extra_map
opt -purge

# name every flop after its register
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# map the flops and the logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constr $out_dir/abc.constr
set channel [open $constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constr -D $::env(SYNTH_PERIOD_PS)

# tie constants, one tie cell per unit instance and one per top-level bit
set tie_cells {-hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L}
hilomap -singleton {*}$tie_cells =* =$design %d
hilomap {*}$tie_cells $design

# flatten the units into one module
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

# separate ports that share a net
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/1_synth_stat.txt stat {*}$stat_args

# count cells by unit
set prefixes {
    lanes       {^g_lane\[}
    shifters    {^u_(fwd|rev)\.}
    banks       {^g_bank\[}
    controller  {^u_ctrl\.}
    records     {^u_rec\.}
    store       {^u_in\.u_store\.}
    input       {^u_in\.}
    output      {^u_out\.}
}
set counts [dict create]
set flops [dict create]
foreach {unit pattern} $prefixes {
    dict set counts $unit 0
    dict set flops $unit 0
}
dict set counts other 0
dict set flops other 0
set total 0
set flop_cells [tee -q -s result.string select -list $design/t:DFF*]
set flop_names [dict create]
foreach cell $flop_cells {
    dict set flop_names $cell 1
}
foreach cell [tee -q -s result.string select -list $design/c:*] {
    set name [string range $cell [string length $design/] end]
    set bare [regsub {^\$flatten} [string trimleft $name \\] {}]
    set found other
    foreach {unit pattern} $prefixes {
        if {[regexp $pattern $bare]} {
            set found $unit
            break
        }
    }
    dict incr counts $found
    if {[dict exists $flop_names $cell]} {
        dict incr flops $found
    }
    incr total
}
set report [open $out_dir/1_synth_units.txt w]
puts $report [format "%-12s %8s %8s" unit cells flops]
foreach unit [dict keys $counts] {
    puts $report [format "%-12s %8d %8d" $unit [dict get $counts $unit] [dict get $flops $unit]]
}
puts $report [format "%-12s %8d %8d" total $total [llength $flop_cells]]
close $report
puts "cells by unit:"
puts [exec cat $out_dir/1_synth_units.txt]

# write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
