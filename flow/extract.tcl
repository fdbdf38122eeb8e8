# Extraction of the routed database
# It runs in a session of its own, because extraction leaves the database's wires unfit for the router.
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_3_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_3_route.spef
puts "extract: wrote 5_3_route.spef"

# Scale the capacitance for each corner
# The rule file gives nominal capacitance. Sign-off times slow with every capacitance 12% above it and fast
# with 12% below, through the SPEF's C_UNIT, and keeps the resistance as extracted. The same header is written
# here, because one nominal SPEF for both corners read setup up to 0.58 ns better than sign-off in run r13.
set handle [open $build/5_3_route.spef]
set nominal [read $handle]
close $handle
if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
  error "extract: no *C_UNIT 1 PF line in 5_3_route.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $build/5_3_route_$corner.spef w]
  puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $handle
  puts "extract: wrote 5_3_route_$corner.spef, capacitance times $scale"
}
