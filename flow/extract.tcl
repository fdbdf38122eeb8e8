# Extraction of the routed database
# It runs in a session of its own, because extraction leaves the database's wires unfit for the router.
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_3_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_3_route.spef
puts "extract: wrote 5_3_route.spef"
