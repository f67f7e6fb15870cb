source flow/common.tcl
set_thread_count $route_threads
read_db $::env(DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
