# Clock tree
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_place.odb
set block [ord::get_db_block]

source flow/timing.tcl
load_corners
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on Metal4
# Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter of the platform's clock estimate.
set_wire_rc -clock -layer Metal4

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Find the rising clock arrival at a pin
# Returns {clock {corner seconds}}, midway between the early and the late arrival, as the on-chip derates
# apply to both.
proc pin_arrivals {pin} {
  set times {}
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        dict lappend times [list $clock $corner] [$path arrival]
      }
    }
    $paths finish
  }
  dict for {key values} $times {
    dict set found {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

# Sum up the clock arrival at a set of clock pins
# Returns {clock {corner {earliest latest mean}}}.
proc clock_arrival {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    dict for {clock corners} [pin_arrivals $pin] {
      dict for {corner time} $corners {
        dict lappend arrivals [list $clock $corner] $time
      }
    }
  }
  set times {}
  dict for {key values} $arrivals {
    dict set times {*}$key [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $times
}

proc flop_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    }
  }
  return $pins
}

# Report insertion delay and skew to flops and SRAM clock pins
proc report_arrivals {stage} {
  set flops [flop_clock_pins]
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [sta::find_pin [$inst getName]/A_CLK]
    }
  }
  foreach {label pins} [list flops $flops srams $srams both [concat $flops $srams]] {
    dict for {clock corners} [clock_arrival $pins] {
      dict for {corner values} $corners {
        lassign $values earliest latest mean
        puts [format "cts: %s, %-7s %-5s at %-4s insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" $stage $clock \
          $label $corner [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] [sta::time_sta_ui $mean] \
          [sta::time_sta_ui [expr {$latest - $earliest}]]]
      }
    }
  }
}

# List each clock gate with the net that its output drives
proc gate_outputs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend pairs $inst $net
      }
    }
  }
  return $pairs
}

# Gather the root gates
# The unit and SRAM gates of the RTL (u_cg_*) form the root cluster at the centre of the die, so that the
# free-running tree ends there and every wire from the root out to a unit or an SRAM stops with its gate.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root_gates {}
foreach {inst output} [gate_outputs] {
  if {[regexp {(^|\.)u_cg_\w+\.u_cell$} [$inst getName]]} {
    lappend root_gates $inst
  }
}

# Give each gate behind a unit gate a copy of the unit gate
# A gate behind a unit gate would wait for the unit's whole tree, about three buffer levels, before its own
# tree starts. Its copy at the root drives it over one buffered wire instead. Every register keeps the same
# clock function: the free clock, gated by the unit's enable and then by its own. A unit gate without
# registers of its own serves its first gate itself.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
foreach inst $root_gates {
  set output [[$inst findITerm GCLK] getNet]
  set children {}
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend children $iterm
    } else {
      incr others
    }
  }
  foreach child [lrange $children [expr {$others > 0 ? 0 : 1}] end] {
    set copy [odb::dbInst_create $block $gate_master gatecopy_$copies]
    foreach pin {GATE SCE CLK} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block gatecopy_clk_$copies]
    $net setSigType CLOCK
    $child disconnect
    $child connect $net
    [$copy findITerm GCLK] connect $net
    $copy setPlacementStatus PLACED
    lappend root_gates $copy
    incr copies
  }
}
puts "cts: copied unit gates for $copies gates behind them"

# Place the root cluster
set columns 10
set index 0
foreach gate $root_gates {
  set column [expr {$index % $columns}]
  set row [expr {$index / $columns}]
  $gate setLocation [expr {$centre_x + int(($column - $columns / 2) * 10 * $dbu)}] \
    [expr {$centre_y + int(($row - 4) * 3.78 * $dbu)}]
  $gate setPlacementStatus PLACED
  incr index
}
puts "cts: placed [llength $root_gates] gates in the root cluster"
set root_names {}
foreach gate $root_gates {
  lappend root_names [$gate getName]
}

# Split the free-running clock at the root
# The root cluster hangs on a net of its own and the always-on registers and synthesis gates on another, both
# driven from the centre, so that the cluster is not one more sink of a die-wide tree.
set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach name {clk_root clk_free} {
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $centre_x [expr {$centre_y - int(20 * $dbu)}]
  $buffer setPlacementStatus PLACED
  dict set split_nets $name $net
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match clk_*_buf [$inst getName]]} {
    continue
  }
  set target [expr {[$inst getName] in $root_names ? "clk_root" : "clk_free"}]
  $iterm disconnect
  $iterm connect [dict get $split_nets $target]
}

# Drive the trunk
# One buf_16 halfway up the trunk from the clk port drives the two root buffers, so that the trunk has one
# repeater where the builder put two buf_16 in series beside the root (run r19).
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk [odb::dbInst_create $block $buffer_master clk_trunk_buf]
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $clock_net
[$trunk findITerm X] connect $trunk_net
foreach name {clk_root clk_free} {
  set iterm [[$block findInst ${name}_buf] findITerm A]
  $iterm disconnect
  $iterm connect $trunk_net
}
$trunk setLocation [expr {($port_x + $centre_x) / 2}] [expr {($port_y + $centre_y - int(20 * $dbu)) / 2}]
$trunk setPlacementStatus PLACED

# Move the other gates to their sinks
# Synthesis gates and gates behind gates stand at the centre of their registers, deepest first, so that their
# enable nets stay short and their parents see the moved places.
proc gate_sinks {gate} {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
proc gate_depth {gate} {
  set depth 0
  foreach iterm [gate_sinks $gate] {
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set depth [expr {max($depth, [gate_depth $inst] + 1)}]
    }
  }
  return $depth
}
set gates {}
foreach {inst output} [gate_outputs] {
  if {[$inst getName] ni $root_names} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
foreach entry [lsort -integer -index 0 $gates] {
  set gate [lindex $entry 1]
  set sinks [gate_sinks $gate]
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set master [$gate getMaster]
  $gate setLocation [expr {int($x / [llength $sinks] - [$master getWidth] / 2)}] \
    [expr {int($y / [llength $sinks] - [$master getHeight] / 2)}]
}
detailed_placement
puts "cts: moved [llength $gates] clock gates to their sinks"

# Drive the root cluster
# Each group of eight gates, taken from west to east, gets a buf_8 at its centre, and two buf_16 beside the
# root buffer share the group buffers, so that every gate sees the clock two buffers after the root. The
# builder is not given these nets.
set root_pins {}
foreach gate $root_gates {
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  lappend root_pins [list $x $y [$gate getName]/CLK $gate]
}
set root_pins [lsort -integer -index 0 $root_pins]
set group_buffers {}
for {set first 0} {$first < [llength $root_pins]} {incr first 8} {
  set group [lrange $root_pins $first [expr {$first + 7}]]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $group {
    lassign $sink x y pin gate
    lappend pins [sta::find_pin $pin]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name rootbuf_[llength $group_buffers]
  insert_buffer -buffer_cell sg13g2_buf_8 -net clk_root -load_pins $pins -buffer_name $name \
    -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
  lappend group_buffers [[[$gate findITerm CLK] getNet] getFirstOutput]
}
set half [expr {([llength $group_buffers] + 1) / 2}]
foreach {index part} [list 0 [lrange $group_buffers 0 [expr {$half - 1}]] 1 [lrange $group_buffers $half end]] {
  set pins {}
  foreach entry $part {
    lappend pins [sta::find_pin [[$entry getInst] getName]/A]
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net clk_root -load_pins $pins -buffer_name rootmid_$index \
    -location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu - 20}]]
}
detailed_placement
puts "cts: drove the root cluster through [llength $group_buffers] group buffers"

# Build a tree on each clock net
# Every clock net, the free-running ones from the cfg_clk port and the root and the output of every gate, gets
# a tree of its own (the clk port's net is the trunk, which this script drives),
# and the builder balances none of them against another: its balancing pads the free-running part ahead of
# the gates, which runs in idle. The branches are balanced below the gates afterwards. IHP's Liberty limits
# every net to a fanout of 8, clock nets too, so leaf clusters take at most 8 sinks and the trunk is
# buffered every 200 um. Non-default rules stay off, because repair_timing can stop on them (ODB-0445), and
# so do dummy loads, for which the builder finds no physical inverter (CTS-0118).
set clock_nets [list $clock_net [[$block findBTerm cfg_clk] getNet] [dict get $split_nets clk_free]]
foreach {inst output} [gate_outputs] {
  lappend clock_nets $output
}

# Split each clock net at the work-bank row
# No wire can cross an SRAM, and the work banks fill the row across the die but for the north street between
# them. A net with sinks on both sides of the row would detour round a bank's end: in run r18 a branch of the
# always-on tree ran from south of work bank B to a leaf north of it and back, and its registers arrived 0.6 ns
# late. The sinks on the far side of the row from the net's driver get a buf_16 in the street, at the row's
# edge on their side, and a tree of their own from there. The always-on net's far side is fed from the root
# buffer itself and not from a leaf of the always-on tree, which had its synthesis gates north of the row
# wait 0.6 ns longer than the root cluster's gates in run r19.
set row_top 0
set row_bottom 0
set street_x 0
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] > [[$block getCoreArea] yMin] && [$box yMax] < [[$block getCoreArea] yMax]} {
      dict lappend row [$box yMin] $inst
    }
  }
}
dict for {bottom banks} $row {
  if {[llength $banks] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] west east
    set row_bottom [[$west getBBox] yMin]
    set row_top [[$west getBBox] yMax]
    set street_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  }
}
if {$street_x == 0} {
  error "cts: found no row of two work banks"
}
set sides 0
foreach net [lrange $clock_nets 2 end] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {($driver_y < $row_bottom && $y > $row_top) || ($driver_y >= $row_bottom && $y < $row_bottom)} {
      lappend far [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $far] || [llength $far] == [llength [$net getITerms]] - 1} {
    continue
  }
  set edge [expr {$driver_y < $row_bottom ? $row_top + 15 * $dbu : $row_bottom - 15 * $dbu}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] rowbuf_$sides]
  set branch [odb::dbNet_create $block rowclk_$sides]
  $branch setSigType CLOCK
  foreach pin $far {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    $iterm disconnect
    $iterm connect $branch
  }
  if {$net eq [dict get $split_nets clk_free]} {
    [$buffer findITerm A] connect [dict get $split_nets clk_root]
  } else {
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm X] connect $branch
  $buffer setLocation $street_x $edge
  $buffer setPlacementStatus PLACED
  lappend clock_nets $branch
  incr sides
}
puts "cts: split $sides clock nets at the work-bank row"

set names {}
foreach net [lrange $clock_nets 1 end] {
  lappend names [$net getName]
}
# Hold the placed clock buffers while the builder grows its trees
# The builder moves the buffer that drives a net it is given to the middle of that net's sinks: in run r19 it
# took the row buffers out of the street, up to 650 um, and the far side's registers arrived 0.4 ns late. The
# buffers placed by this script are fixed while it runs, and legalized with the rest afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^(rowbuf_\d+|clk_\w+_buf)$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load -clk_nets $names
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
report_arrivals built

# Buffer the gates that drive long wires
# The builder splits a gated net into a tree for the gates behind it and one for its registers, and the
# gate alone then drives both roots, up to 900 um apart. A strong buffer beside the gate takes that load.
set buffered 0
foreach {inst net} [gate_outputs] {
  lassign [$inst getLocation] gate_x gate_y
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {$reach > 150 * [$block getDbUnitsPerMicron]} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -buffer_name gatebuf_$buffered \
      -location [list [expr {double($gate_x) / [$block getDbUnitsPerMicron]}] \
        [expr {double($gate_y) / [$block getDbUnitsPerMicron]}]]
    incr buffered
  }
}
estimate_parasitics -placement
puts "cts: buffered $buffered clock gates"

# List the connected outputs of the clock gates and of the tree buffers whose names match a pattern
proc tree_outputs {names} {
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match sg13g2_*lgcp* $master] || ([string match sg13g2_buf_* $master]
          && [regexp $names [$inst getName]]))} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs $output
      }
    }
  }
  return $outputs
}

# Put a buf_8 at the centre of a group of sinks of a net
# Each sink is {x y instance pin}, in database units.
proc buffer_group {net sinks name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink x y sink_inst pin
    lappend pins [sta::find_pin [$sink_inst getName]/$pin]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins -buffer_name $name \
    -location [list [expr {$sum_x / [llength $sinks] / $dbu}] [expr {$sum_y / [llength $sinks] / $dbu}]]
}

# Split clock nets over the fanout limit
# The builder leaves a gated net of up to 16 sinks on its root buffer alone. Each group of 8 sinks, taken
# from west to east, gets a buffer of its own at its centre.
set split 0
foreach output [tree_outputs {^(clkbuf|gatebuf)_}] {
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    buffer_group [$net getName] [lrange $sinks $first [expr {$first + 7}]] splitbuf_$split
    incr split
  }
}
estimate_parasitics -placement
puts "cts: added $split buffers to split clock nets over 8 sinks"

# Split clock nets that spread far
# The builder leaves some leaf nets of a gated tree with a few registers strung over up to 800 um and the
# buffer at one end, so that their clock pins see 0.3 ns of slew at the slow corner after the tree
# (run r10). Where a register of a net sees over 0.18 ns of slew at the slow corner (about 0.13 ns at
# typical), the registers that lie more than 75 um from its driver are grouped from west to east,
# each group no wider or taller than 100 um, and each group gets a buffer of its own at its centre.
proc sink_groups {sinks} {
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $sinks] {
    lassign $sink x y
    set trial [concat $group [list $sink]]
    set xs {}
    set ys {}
    foreach member $trial {
      lappend xs [lindex $member 0]
      lappend ys [lindex $member 1]
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $group] > 0 && ($span > 100 * [[ord::get_db_block] getDbUnitsPerMicron] || [llength $group] >= 8)} {
      lappend groups $group
      set group [list $sink]
    } else {
      set group $trial
    }
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}
set dbu [$block getDbUnitsPerMicron]
set splits {}
foreach output [tree_outputs {^(clkbuf|gatebuf|splitbuf)_}] {
  set net [$output getNet]
  set registers {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
      set worst [expr {max($worst, [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  if {$worst <= 0.18} {
    continue
  }
  lassign [$output getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 75 * $dbu} {
      lappend far [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $far] > 0} {
    lappend splits [$net getName] $far
  }
}
# A group's buffer is fed from the top of its tree, the net that the gate's buffer, a row buffer or the root
# drives, and not from the leaf that the builder strung it on: in run r19 such leaves stood up to 700 um
# from their registers, at the end of six buffer levels. Below a gate without a buffer of its own, the top
# is the net of the builder's first buffer, since the gate is too weak to drive the group's wire.
proc tree_top {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|splitbuf)_} [[$driver getInst] getName]]} {
      return $net
    }
    set above [[[$driver getInst] findITerm A] getNet]
    set parent [$above getFirstOutput]
    if {$parent eq "NULL" || [string match sg13g2_*lgcp* [[[$parent getInst] getMaster] getName]]} {
      return $net
    }
    set net $above
  }
}
set spread 0
foreach {name far} $splits {
  set top [tree_top [$block findNet $name]]
  foreach group [sink_groups $far] {
    buffer_group $name $group spreadbuf_$spread
    lassign [lindex $group 0] x y sink_inst pin
    set input [[[[$sink_inst findITerm $pin] getNet] getFirstOutput] getInst]
    set iterm [$input findITerm A]
    $iterm disconnect
    $iterm connect $top
    incr spread
  }
}
estimate_parasitics -placement
puts "cts: added $spread buffers to clock nets whose registers lie far from their driver"

# Split tree nets over the fanout limit
# The cell library allows a fanout of 8, and repair of slew, capacitance and fanout leaves clock nets alone.
# A spread group's buffer hangs on the top of its tree, and in runs r22 and r23 seven of them landed on a
# builder buffer that already drove two. Each tree net over the limit gets a copy of its driving buffer
# beside it (flow/fanout.tcl) before the branches are balanced, so that balancing sees the copy's delay.
source flow/fanout.tcl
set copies 0
foreach output [tree_outputs {^(clkbuf|gatebuf|splitbuf|spreadbuf|rowbuf)_}] {
  set net [$output getNet]
  if {[llength [net_loads $net]] > 8} {
    split_fanout $net treecopy_$copies cts 8
    incr copies
  }
}
estimate_parasitics -placement
puts "cts: copied $copies tree buffers to split nets over a fanout of 8"
report_arrivals "gates buffered"

# Balance the branches
# Each tree stops at its gate, so the branches reach their registers at different times. Working down from
# the ports, a net whose every sink below would still arrive at least 0.1 ns before its goal gets delay
# buffers between its driver and its loads: one of the driver's size and sg13g2_buf_2 ahead of it, placed at
# the centre of the loads. The goal is the latest register's arrival at the slow corner, and for the SRAM
# clock pins 0.2 ns earlier, so that the SRAMs lead their read-capture registers. Delay goes as high in the
# tree as the sinks allow, so that one chain of small buffers serves many branches. Where that is ahead of
# gates it also gives their enables time, since a gate clocked early takes it from the path that launches
# its enable, and a few buf_2 cost little in idle. A net whose only load is a tree cell passes its delay on
# to that cell's net, so that the buffers stand out in the units and not in the root cluster, where in a
# trial they crowded the centre and legalization moved them up to 80 um.
proc tree_cell {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                [string match sg13g2_*lgcp* $master]}]
}
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet]]
        }
      }
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}
proc slow_arrival {pin} {
  set arrivals [pin_arrivals [sta::find_pin $pin]]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  return [dict get $arrivals clk slow]
}

# Measure every sink
proc measure_sinks {} {
  global arrival goal latest
  set block [ord::get_db_block]
  set arrival {}
  foreach pin [sinks_below [[$block findBTerm clk] getNet]] {
    set time [slow_arrival $pin]
    if {$time ne ""} {
      dict set arrival $pin $time
    }
  }
  if {![info exists latest]} {
    set latest 0.0
    dict for {pin time} $arrival {
      if {![string match */A_CLK $pin]} {
        set latest [expr {max($latest, $time)}]
      }
    }
  }
  set goal {}
  dict for {pin time} $arrival {
    dict set goal $pin [expr {[string match */A_CLK $pin] ? $latest - 0.2e-9 : $latest}]
  }
}

# Plan the delay buffers of one pass
# Each buffer is counted at 0.13 ns, a little more than a buf_2 gives once legalized, and a net takes one
# only with 0.1 ns to spare, so that a pass stops short of the goal and the next pass, on measured arrivals
# after legalization, adds the rest. Registers that share a net with tree cells and arrive early get a delay
# buffer of their own.
proc room_of {pins} {
  global arrival goal
  set room 1.0
  foreach pin $pins {
    if {[dict exists $arrival $pin]} {
      set room [expr {min($room, [dict get $goal $pin] - [dict get $arrival $pin])}]
    }
  }
  return $room
}
proc shift_pins {pins count} {
  global arrival
  foreach pin $pins {
    if {[dict exists $arrival $pin]} {
      dict set arrival $pin [expr {[dict get $arrival $pin] + $count * 0.13e-9}]
    }
  }
}
proc load_centre {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
proc plan_pads {net} {
  global arrival plan
  set sinks [sinks_below $net]
  set room [room_of $sinks]
  if {$room >= 1.0} {
    return
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set driver [$net getFirstOutput]
  set single [expr {[llength $loads] == 1 && [tree_cell [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {$room >= 0.1e-9 && $driver ne "NULL" && [llength [$net getBTerms]] == 0 && !$single} {
    set count [expr {max(1, int($room / 0.13e-9))}]
    lappend plan [list net $driver $count {}]
    shift_pins $sinks $count
  }
  set registers {}
  set cells 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell [[$inst getMaster] getName]]} {
      incr cells
    } else {
      lappend registers [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$cells > 0 && [llength $registers] > 0 && $driver ne "NULL"} {
    set room [room_of $registers]
    if {$room >= 0.1e-9 && $room < 1.0} {
      set early {}
      foreach pin $registers {
        if {[room_of [list $pin]] >= 0.1e-9} {
          lappend early $pin
        }
      }
      lappend plan [list pins $driver 1 $early]
      shift_pins $early 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [tree_cell [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          plan_pads [$output getNet]
        }
      }
    }
  }
}

# Add the delay buffers
# The first buffer of a net has the driver's size and drives the loads; the others are buf_2 ahead of it.
set pads 0
for {set pass 1} {$pass <= 4} {incr pass} {
  measure_sinks
  if {$pass == 1} {
    puts [format "cts: balancing %d sinks to %.3f ns at slow" [dict size $arrival] [sta::time_sta_ui $latest]]
  }
  set plan {}
  plan_pads [[$block findBTerm clk] getNet]
  if {![llength $plan]} {
    break
  }
  set added 0
  foreach entry $plan {
    lassign $entry kind driver count pins
    set location [load_centre [$driver getNet]]
    if {$kind eq "pins"} {
      set loads {}
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lappend loads [sta::find_pin $pin]
        lassign [[lindex [sta::sta_to_db_pin [sta::find_pin $pin]] 0] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
      insert_buffer -net [[$driver getNet] getName] -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -buffer_name padbuf_$pads -location $location
      incr pads
      incr added
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set cell [expr {[string match sg13g2_buf_* $master] ? $master : "sg13g2_buf_4"}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [[$driver getNet] getName] -buffer_cell $cell -buffer_name padbuf_$pads -location $location
      set cell sg13g2_buf_2
      incr pads
      incr added
    }
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts "cts: pass $pass added $added delay buffers on [llength $plan] nets"
}
report_arrivals balanced

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc report_slack {stage} {
  set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
  set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set fast_setup [sta::worst_slack_scene [sta::find_scene fast] max]
  set slow_hold [sta::worst_slack_scene [sta::find_scene slow] min]
  set hold_wns [sta::worst_slack_scene [sta::find_scene fast] min]
  set hold_tns [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]
  set slow_hold_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] min]
  puts [format "cts: %s, setup WNS %.3f ns (TNS %.3f) at slow, %.3f ns at fast; hold WNS %.3f ns (TNS %.3f) at slow, %.3f ns (TNS %.3f) at fast" \
    $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $fast_setup] \
    [sta::time_sta_ui $slow_hold] [sta::time_sta_ui $slow_hold_tns] [sta::time_sta_ui $hold_wns] \
    [sta::time_sta_ui $hold_tns]]
}
report_slack "before repair"

# Repair setup, then hold at both corners
# Setup repair works on every failing endpoint (-repair_tns 100) and is bounded to 600 iterations, so that
# its run time stays in minutes on logic that misses by a nanosecond or more.
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 600 -verbose
remove_rebuffer_chains cts
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05 -verbose
set after_hold [llength [$block getInsts]]
puts "cts: setup repair added [expr {$after_setup - $before}] cells, hold repair [expr {$after_hold - $after_setup}]"

# Legalize the repairs
detailed_placement
check_placement
optimize_mirroring
estimate_parasitics -placement
write_db $build/5_1_cts.odb

report_slack "after repair"
report_arrivals "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
