source flow/settings.tcl
set_thread_count $threads

# extraction rewrites the wires of the session it runs in, and the detailed
# router then rejects the patched ends (DRT-1010), so it always runs in a
# session of its own that writes nothing but the SPEF.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
