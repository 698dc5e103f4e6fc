# ldpc_dec timing of the routed ECO
set flow_corners {slow fast}
source flow/ldpc_dec/setup.tcl
source flow/ldpc_dec/eco_timing.tcl

open_stage 8_eco

# Extract and time the ECO at both corners
# This session never writes the database, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef.part
file rename -force $build_dir/8_eco.spef.part $build_dir/8_eco.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/8_eco.spef
}
set ::clock_tree_built 1
read_constraints constraints/ldpc_dec_func.sdc
puts "timing of the routed design after the ECO:"
report_eco_timing $build_dir/reports/8_eco_after.txt
