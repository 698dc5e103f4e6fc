# ldpc_dec hand-off parasitics
set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set design ldpc_dec
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Extract the routed block
# The kit has one set of extraction rules, so the corners' files agree.
read_db $::env(VIEWS_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/ldpc_dec_$suffix.spef
puts "wrote ldpc_dec_$suffix.spef"
