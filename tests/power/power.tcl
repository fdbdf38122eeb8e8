# Power of one activity window

set netlist $::env(POWER_NETLIST)
set parasitics $::env(POWER_PARASITICS)
set saif $::env(POWER_SAIF)
set out $::env(POWER_OUT)

# Read the typical corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {256x64_c2 512x32_c2 512x64_c2 256x32_c2} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_bm_bist_typ_1p20V_25C.lib
}

# Read the design from the netlist, or from the database it was written from
if {[file extension $parasitics] eq ".odb"} {
  read_db $parasitics
} else {
  read_verilog $netlist
  link_design pcc
}
read_sdc constraints/pcc_func.sdc
set_propagated_clock [all_clocks]

# Read or estimate parasitics
# A database gives wire loads estimated from its placement. With neither, only pin loads count.
if {[file extension $parasitics] eq ".spef"} {
  read_spef $parasitics
} elseif {[file extension $parasitics] eq ".odb"} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    puts "ERROR: $unplaced instances of $parasitics are not placed"
    exit 1
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  # Estimate clock wires on Metal4, where the flow routes clock nets.
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# Count nets without parasitics
set report [open $out.parasitics.rpt w]
puts $report "nets [llength [get_nets *]]"
close $report
if {$parasitics ne ""} {
  report_parasitic_annotation >> $out.parasitics.rpt
}

# Annotate the activity of the window
read_saif -scope pcc_tb/dut $saif
report_activity_annotation > $out.annotation.rpt

# Report the design and the SRAM macros
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
report_power > $out.power.rpt
report_power -format json -digits 6 > $out.design.json
report_power -instances $macros -format json -digits 6 > $out.macros.json
puts "power reported for [llength $macros] SRAM macros"
