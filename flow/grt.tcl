# Global routing
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_1_cts.odb
set block [ord::get_db_block]

source flow/timing.tcl
load_corners
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc report_slack {stage} {
  set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
  set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set hold_slow [sta::worst_slack_scene [sta::find_scene slow] min]
  set hold_fast [sta::worst_slack_scene [sta::find_scene fast] min]
  set hold_tns [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]
  puts [format "grt: %s, setup WNS %.3f ns (TNS %.3f) at slow; hold WNS %.3f ns at slow, %.3f ns (TNS %.3f) at fast" \
    $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_slow] \
    [sta::time_sta_ui $hold_fast] [sta::time_sta_ui $hold_tns]]
}

proc count_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set overflow [regexp -all {violation type} [read $handle]]
  close $handle
  return $overflow
}

# Route globally
# Metal2 and Metal3 are reserved more than the layers above, because pin access crowds them and detailed
# routing slows down where they are full. Clock nets stay on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
file mkdir $build/reports
set congestion $build/reports/5_2_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_iterations 30 -congestion_report_file $congestion
puts "grt: global route leaves [count_overflow $congestion] congested gcells"
estimate_parasitics -global_routing
report_slack "global route"

# Repair slew, capacitance and fanout
# With a margin of 10% on slew and capacitance, so that the SRAM pins keep their limits once the routes are
# extracted: in run r19 two ended over them by 0.1 ps of slew and 0.56 fF.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_slack "design repaired"

# Repair setup, then hold at both corners
# Setup is bounded as after the tree, since it reads worse here than once extracted.
set before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100 -max_iterations 400 -verbose
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05 -verbose
set after_hold [llength [$block getInsts]]
puts "grt: setup repair added [expr {$after_setup - $before}] cells, hold repair [expr {$after_hold - $after_setup}]"
# Setup repair takes out buffers that repair_design had put in (21 in run r09), which left fanout, slew
# and capacitance misses behind; slew, capacitance and fanout are repaired again last.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_slack "timing repaired"

# Drive the nets that detour round the SRAMs, on the global routes
drive_long_nets grt $build/reports/5_2_long_nets.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_slack "long nets driven"

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement
set overflow [count_overflow $congestion]
puts "grt: [check_antennas] antenna violations and $overflow congested gcells after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_2_grt.odb
if {$overflow > 0} {
  error "grt: global route overflows in $overflow gcells, see $congestion"
}
