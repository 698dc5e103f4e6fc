# ldpc_dec timing ECO on the routed database
set flow_corners {slow fast}
source flow/ldpc_dec/setup.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE*}

open_stage 8_route
set_dont_use $dont_use
set block [ord::get_db_block]

# Time the routed wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/8_route.spef
}
set ::clock_tree_built 1
read_constraints constraints/ldpc_dec_func.sdc
puts "timing of the routed design before the ECO:"
report_timing_summary $build_dir/reports/8_eco_timing_before.txt 200
puts [format "hold worst slack %.1f ps" [worst_slack -min]]

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair hold on the extracted parasitics
# As in the earlier stages, hold is repaired in the functional view and then
# with scan_en released for the shift paths.
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
set_dont_use $dont_use

# Resize for setup without new buffers
# Buffering needs global routes of the routed nets, which a routed database
# no longer has (RSZ-0074), so setup is mended by sizing and threshold swaps.
repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Legalize the new and resized cells
# Neighbours are free to move, because locked ones left upsized cells
# overlapping them (DPL-0033). Their nets are routed again below.
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets rerouted after the ECO: [dict size $touched]"

# Route the changed nets again
global_route -end_incremental
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
check_supplies 0
report_placement $build_dir/reports/8_eco_placement.txt
save_stage 8_eco
