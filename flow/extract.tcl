source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/$::env(EXTRACT_IN)

# PARASITICS
# In a session of its own, because extraction drops the router's patches
# from the wires in memory. The database is not written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_OUT)
