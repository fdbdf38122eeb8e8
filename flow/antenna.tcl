# Antenna repair rounds after detailed routing, and the count of the router's markers
# Sourced by the routing stage (flow/route.tcl), the timing ECO (flow/eco.tcl) and the fanout ECO
# (flow/clock_fanout.tcl). The diodes need free sites, so fill comes out first and goes back in after the
# repair. Each round's rerouting can make a new violation (run r11 went from 45 to 2, 1 and 2 in three rounds),
# so several rounds run, and from the fourth on with a wider margin. Returns {antennas rounds} after the last.
proc repair_antenna_rounds {drc_report most} {
  set antennas [check_antennas]
  set round 0
  while {$antennas > 0 && $round < $most} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {$round < 3 ? 20 : 40}]
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $drc_report -verbose 1
    set antennas [check_antennas]
    incr round
  }
  return [list $antennas $round]
}

# The markers in the router's report, 0 when it wrote none
proc route_markers {drc_report} {
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  return $markers
}
