# Power of one activity window at one corner

set netlist $::env(POWER_NETLIST)
set corner $::env(POWER_CORNER)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set out $::env(POWER_OUT)

# Read the corner's cell and SRAM libraries
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}.lib
foreach macro {256x64_c2 512x32_c2 512x64_c2 256x32_c2} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_bm_bist_${corner}.lib
}

# Read the design
read_verilog $netlist
link_design pcc
read_sdc constraints/pcc_func.sdc
set_propagated_clock [all_clocks]

# Read the corner's parasitics and count nets without them
read_spef $spef
set report [open $out.parasitics.rpt w]
puts $report "nets [llength [get_nets *]]"
close $report
report_parasitic_annotation >> $out.parasitics.rpt

# Record the library of every SRAM and one flip-flop
set report [open $out.libraries.rpt w]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
set flop [lindex [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"] 0]
foreach cell [concat $macros $flop] {
  set library [get_name [get_property [get_lib_cells -of_objects $cell] library]]
  puts $report "[get_full_name $cell] $library"
}
close $report

# Annotate the activity of the window
read_saif -scope pcc_tb/dut $saif
report_activity_annotation > $out.annotation.rpt

# Report the design and the SRAM macros
report_power > $out.power.rpt
report_power -format json -digits 6 > $out.design.json
report_power -instances $macros -format json -digits 6 > $out.macros.json
puts "power reported at $corner for [llength $macros] SRAM macros"
