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

# Repair antennas left after detailed routing, in up to three rounds
source flow/antenna.tcl
lassign [repair_antenna_rounds $build/reports/5_3_route_drc.rpt 3] antennas round
set markers [route_markers $build/reports/5_3_route_drc.rpt]
puts [format "route: detailed route took %.1f minutes, %d violations, %d antenna violations after %d repair rounds" \
  $minutes $markers $antennas $round]
write_db $build/5_3_route.odb
