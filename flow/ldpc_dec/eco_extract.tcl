# ldpc_dec parasitics of the routed database
source flow/ldpc_dec/setup.tcl

open_stage 8_route

# Extract and write the SPEF
# This session never writes the database, because extraction drops the
# router's patches and a database saved after it is no longer clean.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef.part
file rename -force $build_dir/8_route.spef.part $build_dir/8_route.spef
puts "wrote 8_route.spef"
