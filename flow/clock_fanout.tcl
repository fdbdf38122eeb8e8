# Fanout ECO on the routed database, after the last timing ECO round
# The cell library allows a fanout of 8. Repair of slew, capacitance and fanout leaves clock nets alone, and
# so did the ECO's own count, while sign-off counts them: in run r22 the tree stage had hung seven spread
# buffers of a far register group on a builder buffer that already drove two, and that net reached sign-off
# at a fanout of 9. Each net over the limit gets a copy of its driving buffer, on the same input net and
# placed beside it, and the copy takes the loads on the far side of the split. The stage fails on a net that
# a buffer does not drive, and on an input net that the copy would take over the limit.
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

# Antenna diodes are no fanout, as sign-off counts
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "clock_fanout: [$net getName] has no driving pin"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    error "clock_fanout: [$net getName] is driven by [$inst getName] ([$master getName]), not a buffer"
  }
  set input_net [[$inst findITerm A] getNet]
  if {[llength [net_loads $input_net]] + 1 > $limit} {
    error "clock_fanout: a copy of [$inst getName] would take [$input_net getName] over $limit inputs"
  }
  # Split the loads along the axis on which they spread most, and give the copy the half further from the
  # driver on that axis
  lassign [$inst getLocation] dx dy
  set loads {}
  foreach iterm [net_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set origin [expr {$axis == 1 ? $dx : $dy}]
  set loads [lsort -real -index $axis $loads]
  set mean [expr {([tcl::mathfunc::max {*}[lmap load $loads {lindex $load $axis}]] + \
    [tcl::mathfunc::min {*}[lmap load $loads {lindex $load $axis}]]) / 2.0}]
  if {$mean < $origin} {
    set loads [lreverse $loads]
  }
  set moved [lrange $loads [expr {[llength $loads] / 2 + 1}] end]
  # Place the copy on the driver's spot, for the legalizer to move beside it
  set copy [odb::dbInst_create $block $master fanoutcopy_$index]
  $copy setLocation $dx $dy
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input_net
  set new_net [odb::dbNet_create $block [$net getName]_split$index]
  $new_net setSigType [$net getSigType]
  [$copy findITerm X] connect $new_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  puts [format "clock_fanout: %s (%s, %d inputs) split by %s: %d inputs to %s on %s" [$net getName] \
    [$inst getName] [expr {[llength $loads]}] [expr {$axis == 1 ? "x" : "y"}] [llength $moved] \
    [$copy getName] [$new_net getName]]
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

# Repair antennas, as the timing ECO does
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 6} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {$round < 3 ? 20 : 40}]
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc $build/reports/5_8_clock_fanout_drc.rpt -verbose 1
  set antennas [check_antennas]
  incr round
}
set markers 0
if {[file exists $build/reports/5_8_clock_fanout_drc.rpt]} {
  set handle [open $build/reports/5_8_clock_fanout_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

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
