# Floorplan: outline, keep-out, macros and pins

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Cell area after the scan swap
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set swap_area 0.0
set swap_count 0
foreach flop [scan_clock_flops $block] {
  set master [[lindex $flop 0] getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set swap_area [expr {$swap_area + double([$twin getWidth] - [$master getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr swap_count
  }
}
set placed_area [expr {$cell_area + $swap_area + $macro_area}]
puts [format "Cells %.0f um2, scan swap of %d flops adds %.0f um2, macros %.0f um2" \
  $cell_area $swap_count $swap_area $macro_area]

# Outline
# The keep-out sits in the die's corner, so only its part inside the core
# counts against the core. Bisection finds the die height whose free core
# area gives the target utilisation.
set needed [expr {$placed_area / $utilisation}]
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
  set height [expr {($low + $high) / 2.0}]
  set width [expr {$aspect_ratio * $height}]
  set core [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y)}]
  set keepout [expr {($keepout_width_share * $width - $core_margin_x) * ($keepout_height_share * $height - $core_margin_y)}]
  if {$core - $keepout < $needed} {
    set low $height
  } else {
    set high $height
  }
}
set die_height [expr {round($height / $row_height) * $row_height}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
if {[llength $frozen_outline] == 2} {
  puts [format "Outline frozen at RTL freeze: %.2f x %.2f um; this netlist alone gives %.2f x %.2f um" \
    {*}$frozen_outline $die_width $die_height]
  lassign $frozen_outline die_width die_height
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, so that
# every pin of a placed cell lies on a track of both directions
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $site_width -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

proc snap_x {x} {
  return [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
}
proc snap_y {y} {
  return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}

# Keep-out for the fuse bank
set keepout_x0 [snap_x [expr {(1.0 - $keepout_width_share) * $die_width}]]
set keepout_y1 [snap_y [expr {$keepout_height_share * $die_height}]]
create_blockage -region [list $keepout_x0 0 $die_width $keepout_y1]
foreach name $all_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round($keepout_x0 * $dbu)}] 0 \
    [expr {round($die_width * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# Rows end at the keep-out, so neither cells nor rails enter it
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] >= round($keepout_y1 * $dbu)} {
    continue
  }
  set sites [expr {int(round(($keepout_x0 - $core_x0) / $site_width))}]
  set name [$row getName]
  set site_object [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites \
    [expr {round($site_width * $dbu)}]
}

# Macros by query
proc macros {cell pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
proc macro_size {cell} {
  set master [[ord::get_db] findMaster $cell]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Skew memories on the south edge, pins north towards the interpolators
lassign [macro_size $skew_cell] skew_width skew_height
set skew_names [macros $skew_cell $skew_pattern]
if {[llength $skew_names] != 2} {
  error "expected two skew memories, found [llength $skew_names]"
}
set x $core_x0
foreach name $skew_names {
  place_macro -macro_name $name -location [list $x $core_y0] -orientation MX -exact
  set x [snap_x [expr {$x + $skew_width + $macro_halo + $site_width}]]
}
set skew_east [expr {$x - $macro_halo - $site_width}]

# Slot tables in the north-west, two rows facing the slot channel
lassign [macro_size $slot_cell] slot_width slot_height
set slot_names [macros $slot_cell $slot_pattern]
if {[llength $slot_names] < 4 || [llength $slot_names] > 8} {
  error "expected four to eight slot tables, found [llength $slot_names]"
}
set upper_count [expr {([llength $slot_names] + 1) / 2}]
set upper_y [snap_y [expr {$core_y1 - $slot_height}]]
set lower_y [snap_y [expr {$upper_y - $slot_channel - $slot_height}]]
set x $core_x0
foreach name [lrange $slot_names 0 [expr {$upper_count - 1}]] {
  place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
  set x [snap_x [expr {$x + $slot_width + $macro_halo + $site_width}]]
}
set slot_east [expr {$x - $macro_halo - $site_width}]
set x $core_x0
foreach name [lrange $slot_names $upper_count end] {
  place_macro -macro_name $name -location [list $x $lower_y] -orientation MX -exact
  set x [snap_x [expr {$x + $slot_width + $macro_halo + $site_width}]]
}

# Delay memories in the east, band 0 on the north edge and band 1 above the keep-out
lassign [macro_size $delay_cell] delay_width delay_height
set delay_names [macros $delay_cell $delay_pattern]
if {[llength $delay_names] != 4} {
  error "expected four delay memories, found [llength $delay_names]"
}
set east_x [snap_x [expr {$core_x1 - $delay_width}]]
set west_x [snap_x [expr {$east_x - $macro_halo - $delay_width - $site_width}]]
set north_y [snap_y [expr {$core_y1 - $delay_height}]]
# Nothing is placed in the keep-out, so the lower pair keeps only one row
# from it, and the gain channel gets the height of the halo
set south_y [expr {$keepout_y1 + $row_height}]
foreach name $delay_names x [list $west_x $east_x $west_x $east_x] \
    y [list $north_y $north_y $south_y $south_y] orient {R0 R0 MX MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set slot_gap [expr {$upper_y - $lower_y - $slot_height}]
set delay_gap [expr {$north_y - $south_y - $delay_height}]
set north_gap [expr {$west_x - $slot_east}]
puts [format "Slot channel %.1f um, delay channel %.1f um, north gap %.1f um, skew macros end %.1f um west of the keep-out" \
  $slot_gap $delay_gap $north_gap [expr {$keepout_x0 - $skew_east}]]
if {$skew_east + $macro_halo > $keepout_x0} {
  error "skew memories reach into the keep-out's halo"
}

# Pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set centre [expr {$die_width / 2.0}]
set channel_y0 [expr {$south_y + $delay_height + $macro_halo}]
set channel_y1 [expr {$north_y - $macro_halo}]
# Band inputs start above the skew macros' halo. The macros' west side is
# too close to the die edge to route round, and their Metal3 blockage
# reaches up to their top edge.
set west_y0 [expr {$core_y0 + $skew_height + $macro_halo}]
set west_y1 [expr {$lower_y - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $west_pins] \
  -region left:$west_y0-$west_y1
set_io_pin_constraint -pin_names [port_names $east_pins] \
  -region right:[expr {$channel_y0}]-[expr {$channel_y1}]
set_io_pin_constraint -pin_names [port_names $north_pins] \
  -region top:[expr {$slot_east + $macro_halo}]-[expr {$west_x - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $centre_pins] \
  -region top:[expr {$centre - $clock_pin_span / 2}]-[expr {$centre + $clock_pin_span / 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing

# Outline report
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set keepout_area [expr {($core_x1 - $keepout_x0) * ($keepout_y1 - $core_y0)}]
puts [format "Die %.2f x %.2f um (%.0f um2, ratio %.3f), core %.0f um2" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $core_area]
puts [format "Keep-out %.2f x %.2f um at (%.2f, 0), %.1f%% of the die" \
  [expr {$die_width - $keepout_x0}] $keepout_y1 $keepout_x0 \
  [expr {100.0 * ($die_width - $keepout_x0) * $keepout_y1 / $die_width / $die_height}]]
puts [format "Utilisation after the scan swap %.2f%%" \
  [expr {100.0 * $placed_area / ($core_area - $keepout_area)}]]

write_db $results/1_floorplan.odb
