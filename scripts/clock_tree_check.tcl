# Clock tree check
set repo [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "clock_check: ERROR $message"
  error $message
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Pick the corner
# The SRAM views are characterized at -55 C for the fast corner, the standard cells at -40 C. Each corner's
# capacitance scale is the integration guide's (What you receive), which sign-off applies through the SPEF's
# C_UNIT.
set corner [setting CLOCK_CORNER ""]
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1.00}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $corners $corner]} {
  fail "CLOCK_CORNER must be slow, typ or fast, not '$corner'"
}
lassign [dict get $corners $corner] cell_suffix sram_suffix scale
set parasitics [setting CLOCK_PARASITICS signoff]
if {$parasitics ni {signoff global placement}} {
  fail "CLOCK_PARASITICS must be signoff, global or placement, not '$parasitics'"
}
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set out [file normalize [setting CLOCK_DIR $repo/build/clock_check]]
file mkdir $out

# Check the capacitance scale of the sign-off SPEF
# The header's C_UNIT carries the corner's scale on the extracted capacitance, so it must be the corner's.
if {$parasitics eq "signoff"} {
  set spef_dir [file normalize [setting CLOCK_SPEF_DIR $repo/build/signoff/parasitics]]
  set spef $spef_dir/$cell_suffix.spef
  if {![file isfile $spef]} {
    fail "no sign-off SPEF at $spef"
  }
  set handle [open $spef]
  set unit ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit_name]} {
      set unit [list $value [string toupper $unit_name]]
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $handle
  if {$unit eq ""} {
    fail "no *C_UNIT line in the header of $spef"
  }
  lassign $unit value unit_name
  if {![string is double -strict $value] || ![dict exists {PF 1.0 FF 0.001} $unit_name]} {
    fail "unreadable *C_UNIT '$value $unit_name' in $spef"
  }
  set applied [format %.4g [expr {$value * [dict get {PF 1.0 FF 0.001} $unit_name]}]]
  puts "clock_check: $corner, parasitics from [file tail $spef], capacitance times $applied (*C_UNIT $value $unit_name)"
  if {abs($applied - $scale) > 1e-6} {
    fail "the sign-off SPEF of $corner scales capacitance by $applied, not by the corner's $scale"
  }
} else {
  set applied 1
}

# Read the database
set database [file normalize [setting CLOCK_DB $repo/build/pcc/6_final.odb]]
if {![file isfile $database]} {
  fail "no database at $database"
}
puts "clock_check: $corner, reading $database"
read_db $database
set block [ord::get_db_block]

# Read one corner only
# A second corner in the same session lends its clock latencies to the first, so every corner has its own run.
define_corners $corner
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  lappend libraries $sram_dir/lib/${macro}_$sram_suffix.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}
puts "clock_check: $corner, read [llength $libraries] Liberty files"

# Annotate parasitics
if {$parasitics eq "signoff"} {
  if {![design_is_routed]} {
    fail "$database is not routed"
  }
  read_spef $spef
} else {
  source $platform/setRC.tcl
  if {$parasitics eq "global"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  for {set line 0} {$line < 3} {incr line} {
    puts "clock_check: $corner, PARASITICS FROM A [string toupper $parasitics] ESTIMATE AT NOMINAL CAPACITANCE, NOT THE CORNER'S $scale"
  }
}

# Read the functional constraints
set ::clock_tree_built 1
read_sdc $repo/constraints/pcc_func.sdc
set_propagated_clock [all_clocks]

# Take out the on-chip derates
# Insertion delay and skew are properties of the built tree, so they are measured at nominal delays. The
# timing checks apply the constraints' 5% derates on top of them.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}

# Collect the clock pins
set flops {}
set srams {}
set iterms {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin A_CLK
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set pin CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] ([$master getName]) has no $pin pin"
  }
  set name [$inst getName]/$pin
  dict set iterms $name $iterm
  if {[$master isBlock]} {
    lappend srams $name
  } else {
    lappend flops $name
  }
}
puts "clock_check: $corner, [llength $flops] flip-flop and [llength $srams] SRAM clock pins"
if {![llength $flops] || ![llength $srams]} {
  fail "found [llength $flops] flip-flops and [llength $srams] SRAMs, expected both"
}

# Match them with the registers that timing sees
# The database escapes brackets in names, timing does not, so both are matched by their database names.
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
}
set others {}
foreach name [dict keys $registers] {
  if {![dict exists $iterms $name]} {
    lappend others $name
  }
}
if {[llength $others]} {
  fail "[llength $others] register clock pins are neither flip-flop nor SRAM clock pins: [lrange $others 0 9]"
}
set unseen {}
foreach name [dict keys $iterms] {
  if {![dict exists $registers $name]} {
    lappend unseen $name
  }
}
if {[llength $unseen]} {
  fail "[llength $unseen] clock pins are no register clock pins to timing: [lrange $unseen 0 9]"
}

# Trace each sink back to its clock port
# Every driver on the way must carry parasitics, so that no wire of the tree is timed without its load.
proc driver_of {net} {
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    return $output
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  return ""
}
set drivers {}
set tree_cells {}
set traced {}
foreach name [concat $flops $srams] {
  set net [[dict get $iterms $name] getNet]
  while {1} {
    if {$net eq "NULL"} {
      fail "the clock path of $name is not connected"
    }
    if {[dict exists $traced [$net getName]]} {
      break
    }
    dict set traced [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "net [$net getName] on the clock path of $name has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      dict set drivers [$driver getName] 1
      break
    }
    set inst [$driver getInst]
    set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "timing has no pin for the driver [$inst getName] of net [$net getName]"
    }
    dict set drivers [sta::get_full_name $pin] 1
    dict set tree_cells [$inst getName] 1
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        fail "[$inst getName] ([[$inst getMaster] getName]) on the clock path of $name is no buffer, inverter or clock gate"
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
}
puts "clock_check: $corner, [dict size $tree_cells] buffers and clock gates drive [dict size $drivers] clock nets"

# Check the parasitics of the tree
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {[dict exists $drivers $pin]} {
    lappend bare $pin
  }
}
if {[llength $bare]} {
  fail "[llength $bare] clock nets carry no parasitics, among them those driven by [lrange $bare 0 9]"
}

# Find the rising clock arrival at every sink
# Both insertion and skew use the late (max) arrival at nominal delays. The rising edge at the pin is taken
# from the rising edge at the clock port, so the delay of the port's driving cell and the source latency of
# the port, if any, are part of the arrival.
proc late_arrivals {pin corner} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> tag_corner clock edge kind]} {
      continue
    }
    if {$tag_corner ne $corner || $edge ne "^"} {
      continue
    }
    if {$kind ne "prop"} {
      fail "$clock is not propagated at [sta::get_full_name $pin]"
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}
sta::worst_slack_cmd max
set arrivals {}
set missing {}
foreach {kind names} [list flop $flops sram $srams] {
  foreach name $names {
    set pin [dict get $registers $name]
    set times [late_arrivals $pin $corner]
    if {![dict size $times]} {
      lappend missing [sta::get_full_name $pin]
    }
    dict for {clock time} $times {
      dict lappend arrivals $clock [list $time $kind [sta::get_full_name $pin]]
    }
  }
}
if {[llength $missing]} {
  fail "no rising clock reaches [llength $missing] clock pins, among them [lrange $missing 0 9]"
}

# Compare each clock against the limits
proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}
set max_insertion 2.7
set max_skew 0.6
set rows {}
set result PASS
foreach clock [lsort [lmap item [sta::all_clocks] {sta::get_name $item}]] {
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no flip-flop or SRAM"
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] earliest - earliest_pin
  lassign [lindex $sorted end] latest - latest_pin
  set verdict PASS
  if {[sta::time_sta_ui $latest] > $max_insertion || [sta::time_sta_ui [expr {$latest - $earliest}]] > $max_skew} {
    set verdict FAIL
    set result FAIL
  }

  # Report flip-flops and SRAMs apart
  set counts {flop 0 sram 0}
  set first {}
  set last {}
  foreach entry $sorted {
    lassign $entry time kind
    dict incr counts $kind
    if {![dict exists $first $kind]} {
      dict set first $kind $time
    }
    dict set last $kind $time
  }
  dict for {kind time} $first {
    puts [format "clock_check: %s, %s: %d %s clock pins arrive from %s to %s ns" $corner $clock \
      [dict get $counts $kind] [dict get {flop flip-flop sram SRAM} $kind] [ns $time] [ns [dict get $last $kind]]]
  }

  # Take the mean arrival as the constraints' port budgets take it
  # The signoff command's SDC helper averages the registers' arrivals without the SRAMs.
  set mean [format %.3f [mean_clock_arrival $clock]]
  lappend rows [list $corner $clock [dict get $counts flop] [dict get $counts sram] $mean [ns $earliest] \
    [ns $latest] [ns [expr {$latest - $earliest}]] $verdict $earliest_pin $latest_pin]
}

# Write the table
set header {corner clock flops SRAMs mean_ns earliest_ns insertion_ns skew_ns result parasitics c_scale earliest_sink
  latest_sink}
set handle [open $out/$corner.table w]
puts $handle [join $header \t]
foreach row $rows {
  puts $handle [join [linsert $row 9 $parasitics $applied] \t]
}
close $handle
puts "clock_check: $corner, limits: insertion $max_insertion ns, skew $max_skew ns, parasitics: $parasitics, capacitance times $applied"
puts [format "%-6s %-8s %6s %6s %7s %9s %9s %7s %-6s %s" corner clock flops SRAMs mean earliest insertion skew \
  result "earliest and latest sink"]
foreach row $rows {
  lassign $row corner_name clock flop_count sram_count mean earliest insertion skew verdict earliest_pin latest_pin
  puts [format "%-6s %-8s %6d %6d %7s %9s %9s %7s %-6s %s, %s" $corner_name $clock $flop_count $sram_count $mean \
    $earliest $insertion $skew $verdict $earliest_pin $latest_pin]
}
puts "clock_check: $corner $result"
if {$result ne "PASS"} {
  exit 1
}
