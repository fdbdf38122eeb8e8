# Fanout ECO on the routed database, after the last timing ECO round
# The cell library allows a fanout of 8. Repair of slew, capacitance and fanout leaves clock nets alone, and
# so did the ECO's own count, while sign-off counts them: in run r22 the tree stage had hung seven spread
# buffers of a far register group on a builder buffer that already drove two, and that net reached sign-off
# at a fanout of 9; the tree stage now splits its own nets the same way before it balances them. Each net
# over the limit gets a copy of its driving buffer (flow/fanout.tcl), on the same input net and placed beside
# it, and the copy takes the loads on the far side of the split. The stage fails on a net that a buffer does
# not drive, and on an input net that the copy would take over the limit.
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/eco4/5_4_eco.odb
set block [ord::get_db_block]
set limit 8

# Load the corners and constraints as the timing ECO does, so that the router knows the clock nets and keeps
# them on their layers
source flow/timing.tcl
load_corners
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

source flow/fanout.tcl

# Find the nets over the limit
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] > $limit} {
    lappend over $net
  }
}
puts "clock_fanout: [llength $over] nets drive more than $limit inputs"
if {[llength $over] == 0} {
  file copy -force $build/eco4/5_4_eco.odb $build/5_8_clock_fanout.odb
  puts "clock_fanout: no net over the limit, the database stands"
  exit
}

# Record every cell before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set touched {}
set index 0
foreach net $over {
  set new_net [split_fanout $net fanoutcopy_$index clock_fanout $limit]
  set input_net [[[[net_driver $net] getInst] findITerm A] getNet]
  foreach changed [list $net $new_net $input_net] {
    dict set touched [$changed getName] $changed
  }
  incr index
}

# Legalize with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "clock_fanout: [$inst getName] moved during legalization"
  }
}

# Reroute the changed nets and fill again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $build/reports/5_8_clock_fanout_drc.rpt -verbose 1

# Repair antennas in up to six rounds, as the timing ECO does
source flow/antenna.tcl
lassign [repair_antenna_rounds $build/reports/5_8_clock_fanout_drc.rpt 6] antennas round
set markers [route_markers $build/reports/5_8_clock_fanout_drc.rpt]

# Count again
set left 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [net_loads $net]] > $limit} {
    incr left
  }
}
puts "clock_fanout: $markers routing violations, $antennas antenna violations, $left nets over the limit after the change"
if {$left > 0} {
  error "clock_fanout: $left nets still drive more than $limit inputs"
}
write_db $build/5_8_clock_fanout.odb
