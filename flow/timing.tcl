# Timing set-up shared by the stages that repair timing (cts, grt, eco)

# Load the slow and fast corners
proc load_corners {} {
  define_corners slow fast
  read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $::env(SRAMS) {
    read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_fast_1p32V_m55C.lib
  }
}

# Read the functional constraints
# Once ::clock_tree_built is 1, port budgets count from the mean clock arrival at the registers and the clocks
# are propagated. scan_en and test_mode stay free, so that hold repair covers the shift paths too, and are left
# out of timing repair: every mode holds them by case analysis (func low, shift high), so no mode times them
# as data.
proc read_constraints {} {
  read_sdc constraints/pcc_func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports {scan_en test_mode}]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Take out chains of setup buffers
# repair_timing can string dozens of rebuffer cells in series on a path that it cannot mend: after the tree
# of run r09 it strung 40 buf_1 on a clock gate's enable net, which also carried register-file paths and
# cost them 3.5 ns. Every rebuffer cell that drives or is driven by another rebuffer cell is removed.
# Only the tree stage calls this. After global routing, remove_buffers crashed the global router
# (GlobalRouter::removeNet, in a trial on the tree of run r10), and on the routed database it stopped
# incremental routing (GRT-0703); there setup repair's own buffer removal has to serve.
proc remove_rebuffer_chains {stage} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set chained 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [string match rebuffer* [$neighbour getName]]} {
          set chained 1
        }
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers with no argument would take out every buffer, the clock tree too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "$stage: removed [llength $names] chained setup buffers"
}

# Drive the nets that detour round the SRAMs
# Routes cannot cross an SRAM, whose obstructions cover Metal1 to Metal4, so a net between a work bank's two
# sides detours round its end, up to 1.2 mm in run r09. repair_design buffers such a net along a straight
# line that the route does not take, and its slew stayed at up to 5 ns at slow. Each net whose slew on the
# current parasitics exceeds the bound (1.5 ns unless the stage names another), or that breaks its
# capacitance limit, gets a strong buffer beside its driver, which then drives the whole route. The slew bound
# is tighter than the Liberty limit (2.5 ns at slow), because in run r11 nets under that limit still cost
# failing paths 1.5 to 2 ns each. The bound stays set for the repairs that follow. Clock nets are left to the
# tree.
proc drive_long_nets {stage report {limit 1.5}} {
  set block [ord::get_db_block]
  set_max_transition $limit [current_design]
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    # The report prints names without the escapes that the database keeps before brackets.
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK A_CLK}} {
          set clock 1
        }
        lappend loads [sta::find_pin [[$iterm getInst] getName]/$pin]
      }
    }
    if {$clock || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -net $name -load_pins $loads -buffer_cell sg13g2_buf_8 -buffer_name longbuf_${stage}_$buffered \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr buffered
  }
  puts "$stage: [dict size $nets] nets over their slew or capacitance limit, $buffered driven by a new buffer"
}
