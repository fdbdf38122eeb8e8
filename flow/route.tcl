# Detailed routing
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_2_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Fill the rows
# Fill goes in before detailed routing, so that the router sees it. Only plain fillers are used, no decap cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route
set start [clock seconds]
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]

write_db $build/5_3_droute.odb

# Repair antennas left after detailed routing
# The diodes need free sites, so fill comes out first and goes back in after the repair.
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc $build/reports/5_3_route_drc.rpt -verbose 1
  set antennas [check_antennas]
  incr round
}

set markers 0
if {[file exists $build/reports/5_3_route_drc.rpt]} {
  set handle [open $build/reports/5_3_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts [format "route: detailed route took %.1f minutes, %d violations, %d antenna violations after %d repair rounds" \
  $minutes $markers $antennas $round]
write_db $build/5_3_route.odb
