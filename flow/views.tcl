# Views for the chip
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
file mkdir $views

# Write the layout views when no corner is named
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $build/6_final.odb

  # Copy the stream
  # A copy keeps the source's date, which would leave it older than its stamp, so it is dated now.
  file copy -force $build/6_final.gds $views/pcc.gds
  file mtime $views/pcc.gds [clock seconds]

  # Write the netlists with and without the physical cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/pcc.v
  write_verilog -include_pwr_gnd $views/pcc_pg.v
  puts "views: wrote pcc.v without [llength $physical] physical cell types, and pcc_pg.v with supplies"

  # Write the abstract for scripts/views_lef.py
  write_abstract_lef -bloat_occupied_layers $views/pcc.abstract.lef
  puts "views: wrote pcc.abstract.lef"

  # Extract the final database
  # The rules and corner set-up are those of flow/extract.tcl, so that the SPEF equals what the signoff run
  # extracts. It comes after the other views because extraction changes the database's wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/pcc_nominal.spef
  set handle [open $views/pcc_nominal.spef]
  set nominal [read $handle]
  close $handle
  file delete $views/pcc_nominal.spef

  # Scale the capacitance for each corner
  # Sign-off reads slow with every capacitance 12% above the rule file's and fast with 12% below, through
  # C_UNIT, and keeps the resistance as extracted.
  foreach {name scale} {slow 1.12 typ 1 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      error "views: no *C_UNIT 1 PF line in the extracted SPEF"
    }
    set handle [open $views/pcc_$name.spef w]
    puts -nonewline $handle $scaled
    close $handle
    puts "views: wrote pcc_$name.spef, capacitance times $scale"
  }
  exit
}

# Load one corner
# Each corner needs a session of its own, because with several corners loaded write_timing_model gives every
# model the slow corner's delays.
set name $::env(VIEW_CORNER)
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corners $name]} {
  error "views: VIEW_CORNER is $name, not one of [dict keys $corners]"
}
set corner [dict get $corners $name]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
# The SRAM views are characterized at -55 C for the fast corner.
foreach macro $::env(SRAMS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_[string map {m40C m55C} $corner].lib
}
read_db $build/6_final.odb
read_spef $views/pcc_$name.spef

# Read the functional constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc from that input, the clock ports too, so
# the set_driving_cell lines are left out (in run r13 the driver on clk added 0.32 ns to clk to res_valid at slow).
set handle [open constraints/pcc_func.sdc]
set constraints [read $handle]
close $handle
set drivers [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$drivers == 0} {
  error "views: no set_driving_cell in constraints/pcc_func.sdc"
}
set handle [file tempfile filtered .sdc]
puts $handle $constraints
close $handle
set clock_tree_built 1
read_sdc $filtered
file delete $filtered
set_propagated_clock [all_clocks]

# Free the test controls and the reset removal check
# Case analysis would drop the arcs of scan_en and test_mode, and with test_mode free the resets reach every
# register, as in test. So one model holds both modes, and the chip's own case analysis picks one. The hold
# exception on the reset ports would drop their removal arcs.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]

# Write the timing model
set path $views/pcc_$name.lib
write_timing_model -library_name pcc_$name -cell_name pcc $path.tmp
set handle [open $path.tmp]
set model [read $handle]
close $handle
file delete $path.tmp
set handle [open $path w]
puts $handle "/* Timing model of pcc at $corner, written by flow/views.tcl (make views); do not edit */"
puts -nonewline $handle $model
close $handle

# Check the arcs of the clocks, resets and scan ports
set ports {clk cfg_clk rst_n cfg_rst_n scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach port $ports {
  if {![regexp "pin\\(\"[string map {[ \\[ ] \\]} $port]\"\\) \\{\[^\\}\]*timing\\(\\)" $model]} {
    error "views: pcc_$name.lib has no arc on $port"
  }
}
set arcs {}
foreach type [regexp -all -inline {timing_type : \w+} $model] {
  dict incr arcs [lindex $type end]
}
puts "views: wrote pcc_$name.lib, arcs $arcs"
