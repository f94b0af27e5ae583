# Detailed placement and the placed design's figures

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/4_spares.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}

source [file join [file dirname [info script]] wire_rc.tcl]
set_estimate_rules
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Spares stay where they are from here on, so that a metal-only change
# finds them in the place that the plan gives
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/5_detail_place.odb
write_def $results/5_detail_place.def
write_verilog $results/5_detail_place.v

# Cell area and density by region
# The regions follow the macros: the slot channel, the gap in the north
# centre, the channel between the delay memories, the south strip west of
# the keep-out with the skew memories, and the rest in the centre.
set dbu [$block getDbUnitsPerMicron]
proc macro_box {cell pattern orient} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $cell || ![string match $pattern [$inst getName]]} {
      continue
    }
    if {$orient ne "" && [$inst getOrient] ne $orient} {
      continue
    }
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}
set core [$block getCoreArea]
lassign [macro_box $slot_cell $slot_pattern R0] upper_x0 upper_y0 upper_x1 upper_y1
lassign [macro_box $slot_cell $slot_pattern MX] lower_x0 lower_y0 lower_x1 lower_y1
lassign [macro_box $delay_cell $delay_pattern R0] north_x0 north_y0 north_x1 north_y1
lassign [macro_box $delay_cell $delay_pattern MX] south_x0 south_y0 south_x1 south_y1
set die [$block getDieArea]
set keepout_x0 [expr {round((1.0 - $keepout_width_share) * [$die xMax] / ($site_width * $dbu)) * $site_width * $dbu}]
set keepout_y1 $south_y0
set regions [list \
  "slot channel" [list $upper_x0 $lower_y1 $upper_x1 $upper_y0] \
  "north centre" [list $upper_x1 $lower_y0 $north_x0 [$core yMax]] \
  "east channel" [list $north_x0 $south_y1 [$core xMax] $north_y0] \
  "south strip" [list [$core xMin] [$core yMin] $keepout_x0 $keepout_y1] \
  "centre" [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

set row_area [dict create]
set cell_area [dict create]
set units [dict create]
foreach {name box} $regions {
  dict set row_area $name 0.0
  dict set cell_area $name 0.0
}
proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return centre
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0.0
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$name eq "centre" || $y < $y0 || $y >= $y1} {
      continue
    }
    set overlap [expr {max(0, min([$box xMax], $x1) - max([$box xMin], $x0))}]
    set area [expr {double($overlap) * [$box dy] / $dbu / $dbu}]
    dict set row_area $name [expr {[dict get $row_area $name] + $area}]
    set covered [expr {$covered + $area}]
  }
  set whole [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  dict set row_area centre [expr {[dict get $row_area centre] + $whole - $covered}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]

  # Only flops keep their unit's name through synthesis
  set parts [split [$inst getName] .]
  if {[$inst findITerm CLK] ne "NULL" && [llength $parts] > 1} {
    set unit [join [lrange $parts 0 end-1] .]
    set count [expr {[dict exists $units $name $unit] ? [dict get $units $name $unit] + 1 : 1}]
    dict set units $name $unit $count
  }
}
puts [format "%-14s %12s %12s %8s  %s" region "cells um2" "rows um2" density "units with the most flops there"]
foreach {name box} $regions {
  set largest {}
  if {[dict exists $units $name]} {
    foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing [dict get $units $name]] 0 7] {
      lappend largest "$unit $count"
    }
  }
  puts [format "%-14s %12.0f %12.0f %7.1f%%  %s" $name [dict get $cell_area $name] [dict get $row_area $name] \
    [expr {100.0 * [dict get $cell_area $name] / max(1.0, [dict get $row_area $name])}] [join $largest ", "]]
}

# Congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $results/5_congestion.rpt
