# Timing ECO on the routed database
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_3_route.odb
set block [ord::get_db_block]

source flow/timing.tcl
load_corners

# Read the extracted wires
# Each corner has its own SPEF, with its capacitance scaled as sign-off scales it. The SPEF is read ahead of
# the constraints, because at_mean_arrival picks the reference registers of the port budgets from the clock
# arrivals it finds at that point. Picked without wires, they put port paths up to 40 ps off sign-off in run r13.
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_route_$corner.spef
}
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
# Leave out buf_1 as well
# Repair sizes its buffers on estimated wires, and a net rerouted round an SRAM then loads them far more: in
# run r17 a buf_1 that the first round's fanout repair put in drove 0.36 pF at 2.3 ns of slew.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

proc report_slack {stage} {
  set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
  set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set hold_slow [sta::worst_slack_scene [sta::find_scene slow] min]
  set hold_fast [sta::worst_slack_scene [sta::find_scene fast] min]
  puts [format "eco: %s, setup WNS %.3f ns (TNS %.3f) at slow; hold WNS %.3f ns at slow, %.3f ns at fast" $stage \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_slow] \
    [sta::time_sta_ui $hold_fast]]
  return [expr {min($setup_wns, $hold_slow, $hold_fast)}]
}

set worst [report_slack "routed"]
# Count slew, capacitance and fanout violations
# The fanout count is read from the report, because sta::max_fanout_violation_count crashes here (CheckFanouts).
proc count_electrical {} {
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set report [file join $::env(BUILD_DIR) reports 5_4_fanout.rpt]
  report_check_types -max_fanout -violators > $report
  set handle [open $report]
  incr violations [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return $violations
}
set electrical [count_electrical]
puts "eco: $electrical slew, capacitance and fanout violations"

# Keep the routed database when nothing fails
if {$worst >= 0 && $electrical == 0} {
  file copy -force $build/5_3_route.odb $build/5_4_eco.odb
  puts "eco: no violation, the routed database stands"
  exit
}

# Record every cell and the pins of every net before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair slew, capacitance and fanout, then hold and setup
# Fill comes out first, so that new buffers find room beside their loads. Slew and capacitance keep a margin
# of 10%, and setup one of 0.03 ns, because the repairs are sized on estimated wires: in run r19 the last
# round left two SRAM pins over their limits by a hair and three paths 0.037 ns short once extracted.
# The slew bound for long nets is 1.0 ns here: in run r20 a clock gate's enable net detoured 950 um round
# work bank B at 1.3 ns of slew, and setup repair left its path 0.23 ns short.
remove_fillers
global_route -start_incremental
drive_long_nets eco $build/reports/5_4_long_nets.rpt 1.0
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.02 -verbose
# Pins are not swapped, and the global routes of the changed nets are brought up to date before the last
# repair: in run r20 the third round's last repair_design stopped on a net whose global route no longer
# reached its pins after setup repair (RSZ-0074).
repair_timing -setup -setup_margin 0.03 -skip_pin_swap -repair_tns 100 -max_iterations 200 -verbose
global_route -end_incremental
global_route -start_incremental
# Setup repair can take out buffers that repair_design put in, so slew, capacitance and fanout are repaired
# again last.
repair_design -slew_margin 10 -cap_margin 10

# Legalize with every unchanged cell locked
# Only new and resized cells move, so that the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose cells were added, resized or moved
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq $now} {
    continue
  } else {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# and every net whose pins changed: buffers taken out, and pins swapped on unchanged cells
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
      || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets rerouted"

# Route the touched nets and fill again
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -verbose 1
write_db $build/5_4_eco_droute.odb

# Repair antennas left after detailed routing, in up to six rounds
source flow/antenna.tcl
lassign [repair_antenna_rounds $build/reports/5_4_eco_drc.rpt 6] antennas round
set markers [route_markers $build/reports/5_4_eco_drc.rpt]
puts "eco: $markers routing violations, $antennas antenna violations after the ECO"
write_db $build/5_4_eco.odb
estimate_parasitics -global_routing
report_slack "repaired, estimated"
puts "eco: [count_electrical] slew, capacitance and fanout violations after the ECO"
