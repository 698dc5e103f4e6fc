# ldpc_dec fill and final database
source flow/ldpc_dec/setup.tcl

open_stage 8_eco

# Fill the rows
# The placer fills each gap with fillers of its neighbours' threshold flavour,
# so every flavour in use needs its own.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# Write the final database and its DEF
save_stage 9_final
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $build_dir/reports/9_final.png

# Time the routed design with extracted parasitics at the slow corner
# extract_parasitics leaves the timer on estimated wires until its SPEF is read.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
read_spef $build_dir/9_final.spef
set ::clock_tree_built 1
read_constraints constraints/ldpc_dec_func.sdc
report_timing_summary $build_dir/reports/9_final_timing.txt 200
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $build_dir/reports/9_final_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build_dir/reports/9_final_hold.txt
puts [format "hold worst slack at the slow corner %.1f ps" [worst_slack -min]]
report_placement $build_dir/reports/9_final_placement.txt
