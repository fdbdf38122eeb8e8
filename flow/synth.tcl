# Synthesis
yosys -import
package require json

set build $::env(BUILD_DIR)
set slow_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $build/reports

# Read the source list
set json_file [file normalize $::env(DESIGN_JSON)]
set root [file dirname $json_file]
set handle [open $json_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set sources {}
foreach name [dict get $design files] {
  lappend sources [file join $root $name]
}
set includes {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach dir [dict get $design inc] {
    lappend includes -I [file join $root $dir]
  }
}
puts "synth: $top from [llength $sources] files in $root"

# Load cells and SRAMs as black boxes
read_liberty -lib $slow_lib
foreach macro $::env(SRAMS) {
  read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# Elaborate
read_slang -D SYNTHESIS --top $top {*}$includes {*}$sources
hierarchy -check -top $top

# Flatten, because sign-off and the layout are flat and the wrappers are thin
# Multipliers become Booth arrays and carries Han-Carlson prefix trees, because ripple carries through a
# 16-bit product miss the core period at the slow corner. The fine steps of synth are written out below.
synth -flatten -top $top -booth -run begin:fine
opt -fast -full
memory_map
opt -full

# Keep the carry trees of wide adders out of ABC's generic pass
# That pass rewrites logic for area (dc2), and it turns a prefix carry tree back into a ripple carry: the
# spectral unit's 20-bit rounding adder reached the cross-term registers through 13 carry stages in run
# r21, its worst setup paths. Adders and sums of prefix_width bits and more are mapped first, the cells of
# their Han-Carlson trees are marked, and the generic pass maps everything else. The liberty mapping
# further down still maps the marked cells. Narrower adders stay with the generic pass, because keeping
# every carry tree out of it cost about 16,000 um2 of cells in a trial, more than the fixed outline leaves
# at 54% starting utilization (20 bits: about 8,000 um2, 54.33%).
set prefix_width 20
yosys select -set before_wide t:*
yosys select -set wide t:\$alu t:\$macc t:\$macc_v2 %u %u r:Y_WIDTH>=$prefix_width %i
set wide_count [lindex [tee -q -s result.string select -count @wide] 0]
for {set pass 0} {$pass < 3} {incr pass} {
  yosys techmap -map +/techmap.v -map +/choices/han-carlson.v @wide
  yosys select -set wide t:* @before_wide %d
}
yosys setattr -set pcc_prefix_tree 1 @wide a:src=*han-carlson.v* %i
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast
yosys abc a:pcc_prefix_tree %n
opt -fast
regexp {\d+} [tee -q -s result.string select -count t:* a:pcc_prefix_tree %i] kept
puts "synth: $wide_count adders of $prefix_width bits or more keep $kept carry-tree cells out of the generic ABC pass"
if {$wide_count == 0 || $kept == 0} {
  error "synth: no wide adder found to keep out of the generic ABC pass"
}
synth -top $top -run check:
opt_clean -purge

# Infer clock gates
# The pass can only tie the test enable low, so the gates it makes get scan_en on SCE afterwards,
# as the wrapper gates have it, to keep their registers clocked during shift.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
yosys cd $top
set inferred 0
foreach path [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
  set cell [lindex [split $path /] end]
  if {[string match {$auto$clockgate*} $cell]} {
    connect -port $cell SCE scan_en
    incr inferred
  }
}
yosys cd
puts "synth: $inferred inferred clock gates, SCE on scan_en"

# Name registers after their outputs
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# A register that drives an output port now carries the port's name, and an extracted SPEF node such as
# mbist_rdata[22]:14 (node 14 of the port's net) then reads as pin 14 of that register. Such registers get
# the suffix _reg on the port's name.
yosys cd $top
set ports {}
foreach path [tee -q -s result.string select -list o:*] {
  lappend ports [lindex [split $path /] end]
}
set renamed 0
foreach path [tee -q -s result.string select -list {t:$_*DFF*}] {
  set cell [lindex [split $path /] end]
  if {[regexp {^\\?([^\[]+)(\[[0-9]+\])?$} $cell -> base index] && [lsearch -exact $ports $base] >= 0} {
    yosys rename $cell ${base}_reg$index
    incr renamed
  }
}
yosys cd
puts "synth: $renamed registers named after output ports renamed with _reg"

# Map registers
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1
  sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Map logic
# The script leaves out ABC's buffering, since placement repairs fanout with real wire loads.
setundef -zero
set constraint_file $build/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" \
  -liberty $slow_lib {*}$dont_use_args -constr $constraint_file -D 8510
splitnets
opt_clean -purge

# Tie constants
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean
check -assert -mapped

# Count cells
proc count_cells {pattern} {
  regexp {\d+} [tee -q -s result.string select -count $pattern] count
  return $count
}
tee -q -o $build/reports/synth_stat.txt stat -liberty $slow_lib
yosys cd $top
set total [count_cells t:*]
set buffers [count_cells t:sg13g2_buf_*]
set ties [count_cells t:sg13g2_tie*]
set macros [count_cells t:RM_IHPSG13_*]
set gates [count_cells t:sg13g2_slgcp_*]
set registers [count_cells t:sg13g2_*df*]
yosys cd
set logic [expr {$total - $buffers - $ties - $macros}]
set stat [tee -q -s result.string stat -liberty $slow_lib]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat -> area
set handle [open $build/reports/synth_stat.txt a]
puts $handle "\nlogic_cells $logic"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "macros $macros"
puts $handle "registers $registers"
puts $handle "clock_gates $gates"
puts $handle "cells $total"
puts $handle "area_um2 $area"
close $handle
puts "synth: $logic logic cells without buffers, ties and macros ($buffers buffers, $ties ties, $registers registers, $gates clock gates), area $area um2"

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
