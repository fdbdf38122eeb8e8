# Floorplan
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Fix the outline
# The die and core were sized from the netlist of the RTL freeze, at 54% starting utilization and 1.5:1. The
# margins are 21 sites across and 3 rows up, since rows sit on multiples of the row height from the die's origin.
set utilization 0.54
set margin_x 10.08
set margin_y 11.34
set core_width 1976.64
set core_height 1307.88
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100 * $start_utilization}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
# Metal1 to Metal5 share the cells' grid of 0.48 um across and 0.42 um up, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the SRAMs by wrapper instance
proc sram {name} {
  set inst [[ord::get_db_block] findInst $name.u_macro]
  if {$inst eq "NULL"} {
    error "floorplan: no SRAM $name.u_macro in the netlist"
  }
  return $inst
}
proc width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set placed {}
proc place {inst x y orientation} {
  global placed
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set halo 10.08
set channel 150.0

# North row: cross, coefficients and auto-spectrum, pins facing south into the channel
set cross [sram u_mem_cross]
set coef [sram u_mem_coef]
set auto [sram u_mem_auto]
set north_y [expr {$top - [height $cross]}]
place $cross $left $north_y R0
place $auto [expr {$right - [width $auto]}] [expr {$top - [height $auto]}] R0
set gap_middle [expr {($left + [width $cross] + $right - [width $auto]) / 2}]
place $coef [expr {$gap_middle - [width $coef] / 2}] [expr {$top - [height $coef]}] R0

# Second row: work banks against the side edges, pins facing south into the central band
set work0 [sram u_mem_work0]
set work1 [sram u_mem_work1]
set second_y [expr {$north_y - $channel - [height $work0]}]
place $work0 $left $second_y R0
place $work1 [expr {$right - [width $work1]}] $second_y R0

# South row: reference and composite, mirrored so that their pins face north
set ref [sram u_mem_ref]
set cmp [sram u_mem_cmp]
place $ref $left $bottom MX
place $cmp [expr {$right - [width $cmp]}] $bottom MX

# Central band: twiddles west of the centre beside the butterfly
# Keep this macro upright or mirrored, never turned, so that Metal5 still crosses its Metal4 supply pins.
set twiddle [sram u_mem_twiddle]
set band_bottom [expr {$bottom + [height $ref]}]
set band_top $second_y
set twiddle_x [expr {($left + $right) / 2 - 60.0 - [width $twiddle]}]
set twiddle_y [expr {($band_bottom + $band_top - [height $twiddle]) / 2}]
place $twiddle $twiddle_x $twiddle_y R0

if {[llength $placed] != [llength $macros]} {
  error "floorplan: placed [llength $placed] of [llength $macros] macros"
}
foreach inst $placed {
  set box [$inst getBBox]
  puts [format "floorplan: %-22s %-34s %-3s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Keep cells out of a halo round each macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Thin the notches between the north-row macros
# They end at the core edge, so cells placed there only crowd the routes that leave them.
foreach {west east} [list $cross $coef $coef $auto] {
  set x1 [expr {double([[$west getBBox] xMax]) / $dbu + $halo}]
  set x2 [expr {double([[$east getBBox] xMin]) / $dbu - $halo}]
  set y1 [expr {$north_y - $halo}]
  if {$x2 > $x1} {
    create_blockage -region [list $x1 $y1 $x2 $top] -soft
  }
}

# Pins by edge
# West and east pins sit in the central band, south pins in the street between ref and composite.
proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return $names
}
set west [port_names [get_ports {ref_* cmp_*}]]
set east [port_names [get_ports res_*]]
set south {}
foreach name [port_names [all_inputs]] {
  if {$name ni $west && $name ni $east} {
    lappend south $name
  }
}
foreach name [port_names [all_outputs]] {
  if {$name ni $west && $name ni $east} {
    lappend south $name
  }
}
set side_y1 [expr {$band_bottom + $halo}]
set side_y2 [expr {$band_top - $halo}]
set street_x1 [expr {double([[$ref getBBox] xMax]) / $dbu + $halo}]
set street_x2 [expr {double([[$cmp getBBox] xMin]) / $dbu - $halo}]
set_io_pin_constraint -pin_names $west -region left:$side_y1-$side_y2
set_io_pin_constraint -pin_names $east -region right:$side_y1-$side_y2
set_io_pin_constraint -pin_names $south -region bottom:$street_x1-$street_x2
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
puts "floorplan: [llength $west] pins west, [llength $east] east, [llength $south] south"

# Record the outline for the floorplan check
set handle [open $build/reports/3_floorplan.json w]
puts $handle [format {{"cell_area_um2": %.2f, "macro_area_um2": %.2f, "core_um": [%.2f, %.2f, %.2f, %.2f], "die_um": [0, 0, %.2f, %.2f], "utilization": %.4f, "target_utilization": %.2f, "halo_um": %.2f}} \
  $cell_area $macro_area $left $bottom $right $top $die_width $die_height $start_utilization $utilization $halo]
close $handle

write_db $build/3_floorplan.odb
