# Global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/3_grid.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}

source [file join [file dirname [info script]] wire_rc.tcl]
set_estimate_rules
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

# Clock gates at their flops' centre
# Each gate moves to the mean of the clock pins behind it, on the nearest
# row and site, and detailed placement legalises it later. This comes
# before the scan stitch, whose scan enable tree groups the gates' test
# enables by place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
}]
set placed 0
foreach gate [clock_gates] {
  set name [string map {\\ ""} [$gate getName]]
  set pins [gated_clock_pins $gate]
  if {[llength $pins] == 0} {
    error "clock gate $name clocks no flop or latch"
  }
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {double($x) / [llength $pins]}]
  set y [expr {double($y) / [llength $pins]}]

  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient
    if {$x1 - $x0 < $width} {
      continue
    }
    set left [expr {$x0 + round(($x - $width / 2.0 - $x0) / $site_dbu) * $site_dbu}]
    set left [expr {min(max($left, $x0), $x0 + (($x1 - $x0 - $width) / $site_dbu) * $site_dbu)}]
    set distance [expr {abs($left + $width / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $y0 $orient]
    }
  }
  lassign $best distance left bottom orient

  set box [$gate getBBox]
  set old_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set old_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  $gate setLocation $left $bottom
  $gate setOrient $orient
  set new_x [expr {$left + $width / 2.0}]
  set new_y [expr {$bottom + $height / 2.0}]
  puts [format "Clock gate %-48s %4d flops, centre (%.2f, %.2f) um, moved %.2f um" $name [llength $pins] \
    [expr {$new_x / $dbu}] [expr {$new_y / $dbu}] [expr {hypot($new_x - $old_x, $new_y - $old_y) / $dbu}]]
  incr placed
}
puts "Clock gates placed at their flops' centre: $placed"

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_place.odb
write_def $results/4_place.def
