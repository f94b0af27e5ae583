# Spare cell groups for metal-only changes

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/4_scan_stitch.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]

# Free standard-cell area
# Rows are already cut at the macro halos. The keep-out is a placement
# blockage over rows that stay, so it is taken out here.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $blocked] == 0} {
  error "no placement blockage found for the keep-out"
}
set rows {}
set row_orient {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set length [$box dx]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set length [expr {$length - max(0, min([$box xMax], $x1) - max([$box xMin], $x0))}]
    }
  }
  set row_area [expr {$row_area + double($length) * [$box dy] / $dbu / $dbu}]
}

# One group
set group_cells {}
foreach {kind master count} $spare_kinds {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare cell $master not in the library"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list ${kind}_$index $master]
  }
}
set low_inputs 0
foreach cell $group_cells {
  foreach mterm [[$db findMaster [lindex $cell 1]] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" &&
        [$mterm getName] ni [list $spare_clock_pin $spare_reset_pin]} {
      incr low_inputs
    }
  }
}
set low_ties [expr {($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $low_ties} {incr index} {
  lappend group_cells [list low_$index $spare_low_cell]
}
lappend group_cells [list high_0 $spare_high_cell]

# Two rows, the widest cells first, each cell into the shorter row
set group_rows 2
set row_widths [lrepeat $group_rows 0]
set slots {}
foreach cell [lsort -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster [lindex $b 1]] getWidth] - [[[ord::get_db] findMaster [lindex $a 1]] getWidth]}
  }}} $group_cells] {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  dict set slots [lindex $cell 0] [list $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[$db findMaster [lindex $cell 1]] getWidth]}]
}
set group_dx [tcl::mathfunc::max {*}$row_widths]
set group_dy [expr {$group_rows * $row_dbu}]
puts [format "Spare group: %d cells, %d inputs tied low by %d ties, %.2f x %.2f um" \
  [llength $group_cells] $low_inputs $low_ties [expr {double($group_dx) / $dbu}] [expr {double($group_dy) / $dbu}]]

# Grid of groups
# A group stands where its whole box, with a margin, lies on rows and off
# the keep-out.
proc on_rows {x0 y0 x1 y1} {
  set covered 0
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry0 >= $y0 && $ry1 <= $y1 && $rx0 <= $x0 && $rx1 >= $x1} {
      incr covered [expr {$ry1 - $ry0}]
    }
  }
  if {$covered < $y1 - $y0} {
    return 0
  }
  foreach area $::blocked {
    lassign $area bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

proc grid_places {columns lines} {
  global core dbu row_dbu site_dbu group_dx group_dy spare_margin
  set margin [expr {round($spare_margin * $dbu)}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $lines}]
  set places {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $step_x - $group_dx / 2.0)}]
      set y [expr {[$core yMin] + round(($line + 0.5) * $step_y - $group_dy / 2.0)}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
      if {[on_rows [expr {$x - $margin}] [expr {$y - $row_dbu}] [expr {$x + $group_dx + $margin}] \
          [expr {$y + $group_dy + $row_dbu}]]} {
        lappend places [list $column $line $x $y]
      }
    }
  }
  return [list $places $step_x $step_y]
}

# Of the grids whose cells are near square (within 1.25:1), the one that
# finds the fewest places that are still enough, the squarest on a tie
set best {}
for {set columns 2} {$columns <= 40} {incr columns} {
  for {set lines 2} {$lines <= 40} {incr lines} {
    set shape [expr {(double([$core dx]) / $columns) / (double([$core dy]) / $lines)}]
    set shape [expr {max($shape, 1.0 / $shape)}]
    if {$shape > 1.25} {
      continue
    }
    lassign [grid_places $columns $lines] places step_x step_y
    set count [llength $places]
    if {$count < $spare_groups} {
      continue
    }
    if {$best eq "" || $count < [lindex $best 0] ||
        ($count == [lindex $best 0] && $shape < [lindex $best 1])} {
      set best [list $count $shape $columns $lines]
    }
  }
}
if {$best eq ""} {
  error "no grid holds $spare_groups spare groups"
}
lassign [grid_places [lindex $best 2] [lindex $best 3]] places step_x step_y
puts [format "Spare grid: %d groups on %d x %d places at a pitch of %.1f x %.1f um over %.0f um2 of free rows" \
  [llength $places] [lindex $best 2] [lindex $best 3] [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $row_area]

# Clocks and resets of the spare flops
# A spare flop hangs on the tree of the registers around it, so that a fix
# finds its clock already balanced, and takes the reset of that clock's
# registers. Before the tree is built the registers sit on the clock ports'
# nets. The first flop of a group takes the clock that most registers
# within reach use, the second the other clock where any of its registers
# is within reach.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Back through buffers and inverters to the net that repair split, with the
# number of inversions on the way; a register held by a tie has no reset
proc reset_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $cell]} {
      return ""
    }
    if {[string match sg13g2_inv_* $cell]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $cell]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return "[$net getName]/[expr {$inversions % 2}]"
}

set registers {}
set reset_nets {}
foreach clock $spare_clocks {
  set clock_net [[$block findBTerm $clock] getNet]
  dict set clock_nets $clock $clock_net
  set roots {}
  set found {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set reset [$inst findITerm $spare_reset_pin]
    if {[[$inst getMaster] isBlock] || $reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set root [reset_root [$reset getNet]]
    if {$root eq ""} {
      continue
    }
    dict incr roots $root
    lassign [$inst getLocation] x y
    lappend found [list $x $y [$reset getNet] $root]
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
  set kept {}
  foreach register $found {
    if {[lindex $register 3] eq $main} {
      lappend kept $register
    }
  }
  dict set registers $clock $kept
  puts [format "%-9s %5d registers, %5d of them reset from %s" $clock [llength $found] [llength $kept] $main]
}

proc near_clocks {x y} {
  global spare_clocks spare_clock_reach dbu registers
  set reach [expr {$spare_clock_reach * $dbu}]
  set counts {}
  foreach clock $spare_clocks {
    dict set counts $clock 0
    foreach register [dict get $registers $clock] {
      if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= $reach} {
        dict incr counts $clock
      }
    }
  }
  set order [lsort -integer -decreasing -index 1 [lmap clock $spare_clocks {list $clock [dict get $counts $clock]}]]
  set first [lindex $order 0 0]
  set second [lindex $order 1 0]
  if {[lindex $order 1 1] == 0} {
    set second $first
  }
  return [list $first $second]
}

proc nearest_reset {clock x y} {
  global registers
  set best ""
  set distance ""
  foreach register [dict get $registers $clock] {
    set length [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
    if {$distance eq "" || $length < $distance} {
      set distance $length
      set best [lindex $register 2]
    }
  }
  return $best
}

# Cells, ties and placement
set low_pins 0
set flops_by_clock {}
foreach place $places {
  lassign $place column line x0 y0
  set prefix [format "spare_c%02d_r%02d" $column $line]
  set centre_x [expr {$x0 + $group_dx / 2}]
  set centre_y [expr {$y0 + $group_dy / 2}]
  set flop_clocks [near_clocks $centre_x $centre_y]

  set ties {}
  for {set index 0} {$index < $low_ties} {incr index} {
    lappend ties [odb::dbNet_create $block ${prefix}_low_net_$index]
  }
  set used 0
  set flop_index 0
  foreach cell $group_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    lassign [dict get $slots $name] row offset
    set y [expr {$y0 + $row * $row_dbu}]
    $inst setLocation [expr {$x0 + $offset}] $y
    $inst setOrient [dict get $row_orient $y]
    $inst setPlacementStatus PLACED

    # Low ties drive the group's inputs; the high tie is there for a fix
    if {[string match low_* $name]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect [lindex $ties [string range $name 4 end]]
        }
      }
    }
    if {[string match low_* $name] || [string match high_* $name]} {
      $inst setDoNotTouch 1
      continue
    }

    set clock ""
    if {[$master findMTerm $spare_clock_pin] ne "NULL"} {
      set clock [lindex $flop_clocks $flop_index]
      incr flop_index
      dict incr flops_by_clock $clock
    }
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$pin eq $spare_clock_pin} {
        [$inst findITerm $pin] connect [dict get $clock_nets $clock]
      } elseif {$pin eq $spare_reset_pin} {
        [$inst findITerm $pin] connect [nearest_reset $clock $centre_x $centre_y]
      } else {
        [$inst findITerm $pin] connect [lindex $ties [expr {$used / $spare_tie_fanout}]]
        incr used
      }
    }

    # The tree builder must connect the flops' clocks, so they stay free of
    # the dont-touch mark until the tree stands.
    if {$clock eq ""} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr low_pins $used
}
global_connect

set counts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
dict for {master count} $counts {
  puts [format "%-18s %5d" $master $count]
}
puts "Spare flops by clock: $flops_by_clock"
puts "Inputs tied low: $low_pins"

write_db $results/4_spares.odb
write_def $results/4_spares.def
