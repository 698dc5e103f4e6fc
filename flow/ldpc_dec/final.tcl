# ldpc_dec fill and final database
source flow/ldpc_dec/setup.tcl

open_stage 8_route

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies

# Write the final database and its DEF
save_stage 9_final
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v
