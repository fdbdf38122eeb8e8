# Final views
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_8_clock_fanout.odb
set block [ord::get_db_block]

# Connect the supply pins of fill and antenna cells
global_connect

# Check placement, supplies, routing and antennas
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {![design_is_routed]} {
  error "finish: the design has unrouted nets"
}
set antennas [check_antennas]
if {$antennas > 0} {
  error "finish: $antennas nets break the antenna rules"
}

# Write the database, netlist and DEF
# They are written before any extraction, which drops the router's patches.
write_db $build/6_final.odb
write_verilog $build/6_final.v
write_def $build/6_final.def
puts "finish: wrote 6_final.odb, 6_final.v and 6_final.def"

# Stream out with klayout
# The technology file names every LEF by its full path, because klayout reads LEF paths from the DEF's folder
# and would otherwise stream the layout without its vias.
set lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
set gds [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds]
foreach macro $::env(SRAMS) {
  lappend lefs $::env(SRAM_DIR)/lef/$macro.lef
  lappend gds $::env(SRAM_DIR)/gds/$macro.gds
}
set handle [open $::env(PLATFORM_DIR)/sg13g2.lyt]
set technology [read $handle]
close $handle
set map [file normalize $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map]
set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$map</map-file>" technology
set handle [open $build/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# The SRAM views hold a few empty bit-cell placeholders, which may stay empty.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=pcc -rd in_def=$build/6_final.def -rd in_files=[join $gds " "] \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map=$map \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/6_stream.log
puts "finish: wrote 6_final.gds"
