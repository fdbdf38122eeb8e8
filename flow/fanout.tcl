# Split a net over the cell library's fanout limit by copying its driving buffer
# Sourced by the tree stage (flow/cts.tcl), which splits its clock nets before it balances them, and by the
# fanout ECO stage (flow/clock_fanout.tcl), which mends any net still over the limit on the routed database.
# Antenna diodes are no fanout, as sign-off counts.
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

# The copy sits on the driver's spot, for the legalizer to move beside it, on the driver's input net, and takes
# the loads on the far side of the split, which runs along the axis on which the loads spread most. Fails on a
# net that a buffer does not drive, and on an input net that the copy would take over the limit. Returns the
# new net; the caller names the copy and the stage for the log.
proc split_fanout {net copy_name stage limit} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "$stage: [$net getName] has no driving pin"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    error "$stage: [$net getName] is driven by [$inst getName] ([$master getName]), not a buffer"
  }
  set input_net [[$inst findITerm A] getNet]
  if {[llength [net_loads $input_net]] + 1 > $limit} {
    error "$stage: a copy of [$inst getName] would take [$input_net getName] over $limit inputs"
  }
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
  set copy [odb::dbInst_create $block $master $copy_name]
  $copy setLocation $dx $dy
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input_net
  set new_net [odb::dbNet_create $block [$net getName]_split_$copy_name]
  $new_net setSigType [$net getSigType]
  [$copy findITerm X] connect $new_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  puts [format "%s: %s (%s, %d inputs) split by %s: %d inputs to %s on %s" $stage [$net getName] \
    [$inst getName] [llength $loads] [expr {$axis == 1 ? "x" : "y"}] [llength $moved] $copy_name \
    [$new_net getName]]
  return $new_net
}
