# Power grid and supply taps

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/2_scan_swap.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tap bars
# Each tap feeds a TopMetal1 bar along the die edge, which joins every strap
# of its net nearby, so that a tap's current does not all flow down one strap.
# The bars are drawn before the straps, which then stop short of them, and
# the straps of the bar's own net are joined to it once they are built.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set keepout_x0 [expr {(1.0 - $keepout_width_share) * $die_width}]
set keepout_box [[lindex [$block getObstructions] 0] getBBox]
set topmetal1 [$tech findLayer TopMetal1]
proc grid_point {value} {
  return [expr {5 * round($value * $::dbu / 5.0)}]
}

set taps {}
foreach edge {north south} nets [list $north_taps $south_taps] span [list $die_width $keepout_x0] {
  set spacing [expr {$span / [llength $nets]}]
  set index 0
  foreach net_name $nets {
    set x [expr {$spacing * ($index + 0.5)}]
    set x0 [expr {max($x - $spacing / 2 + $tap_clearance, double([$core xMin]) / $dbu)}]
    set x1 [expr {min($x + $spacing / 2 - $tap_clearance, double([$core xMax]) / $dbu)}]
    set y0 [expr {$edge eq "north" ? $die_height - $tap_bar_height : 0.0}]
    set bar [list [grid_point $x0] [grid_point $y0] [grid_point $x1] [grid_point [expr {$y0 + $tap_bar_height}]]]
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $wire $topmetal1 {*}$bar STRIPE
    lappend taps [list $net_name $edge $x [expr {$edge eq "north" ? $die_height - $tap_length / 2 : $tap_length / 2}] $bar]
    incr index
  }
}

# Core grid
# Rails and Metal5 straps both run east-west, so each joins the TopMetal1
# straps. A Metal5 strap lies midway between two rails, since one over a rail
# would leave no room for that rail's via stacks.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {2.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid
# Metal5 straps cross every Metal4 supply pin of the memories.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width $metal5_width -pitch [expr {$metal5_pitch / 2}] \
  -offset [expr {$metal5_pitch / 8}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Strap ends above the keep-out
# The grid generator stops the straps 1.635 um short of the keep-out's
# TopMetal1 obstruction, just under the layer's spacing, so each such end is
# pulled back to the spacing rule with a little margin.
set keepout_top [$keepout_box yMax]
set keepout_left [$keepout_box xMin]
set strap_clearance [expr {round($keepout_strap_clearance * $dbu)}]
set pulled 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box xMax] <= $keepout_left} {
        continue
      }
      set gap [expr {[$box yMin] - $keepout_top}]
      if {$gap < 0 || $gap >= $strap_clearance} {
        continue
      }
      set corners [list [$box xMin] [expr {$keepout_top + $strap_clearance}] [$box xMax] [$box yMax]]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $topmetal1 {*}$corners $shape
      incr pulled
    }
  }
}
puts "Strap ends pulled back from the keep-out: $pulled"

# TopMetal1 rectangles of a supply shape: the wire itself, or the top
# enclosures of a via
proc top_metal_rects {box} {
  if {![$box isVia]} {
    if {[$box getTechLayer] ne $::topmetal1} {
      return {}
    }
    return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set via [$box getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] via_x via_y
  set rects {}
  foreach via_box [$via getBoxes] {
    if {[$via_box getTechLayer] eq $::topmetal1} {
      lappend rects [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
        [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
    }
  }
  return $rects
}
proc rect_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {max($dx, $dy)}]
}

# Vias above the keep-out
# Where a Metal5 strap runs just above the keep-out, the grid generator puts
# a via to each TopMetal1 strap whose top enclosure reaches 1.635 um from the
# obstruction. Those vias go; each such Metal5 strap still meets the
# TopMetal1 straps west of the keep-out.
set keepout_rect [list [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach rect [top_metal_rects $box] {
        if {[rect_gap $rect $keepout_rect] < $strap_clearance} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "Vias removed beside the keep-out: $removed"

# Strap ends at the tap bars of the other net
# The straps stop short of a bar of the other net by the same 1.635 um, so
# such ends are pulled back in the same way. Afterwards no TopMetal1 shape
# may lie closer to a bar of the other net than the clearance.
set pulled 0
foreach tap $taps {
  lassign $tap bar_net edge x y bar
  lassign $bar bar_x0 bar_y0 bar_x1 bar_y1
  foreach net_name {VDD VSS} {
    if {$net_name eq $bar_net} {
      continue
    }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $topmetal1} {
          continue
        }
        if {[$box xMax] <= $bar_x0 || [$box xMin] >= $bar_x1} {
          continue
        }
        if {$edge eq "north"} {
          set gap [expr {$bar_y0 - [$box yMax]}]
          set corners [list [$box xMin] [$box yMin] [$box xMax] [expr {$bar_y0 - $strap_clearance}]]
        } else {
          set gap [expr {[$box yMin] - $bar_y1}]
          set corners [list [$box xMin] [expr {$bar_y1 + $strap_clearance}] [$box xMax] [$box yMax]]
        }
        if {$gap < 0 || $gap >= $strap_clearance} {
          continue
        }
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $topmetal1 {*}$corners $shape
        incr pulled
      }
    }
  }
}
puts "Strap ends pulled back from the tap bars of the other net: $pulled"
# Straps joined to the bars of their own net
set joined 0
foreach tap $taps {
  lassign $tap net_name edge x y bar
  lassign $bar bar_x0 bar_y0 bar_x1 bar_y1
  set net [$block findNet $net_name]
  set overlap [expr {($bar_y1 - $bar_y0) / 2}]
  set reach [expr {round($tap_join_reach * $dbu)}]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box dy] < [$box dx]} {
        continue
      }
      if {[$box xMin] < $bar_x0 || [$box xMax] > $bar_x1} {
        continue
      }
      if {$edge eq "north" && [$box yMax] < $bar_y0 && $bar_y0 - [$box yMax] < $reach} {
        lappend straps [list [$box xMin] [expr {[$box yMax] - $overlap}] [$box xMax] [expr {$bar_y0 + $overlap}]]
      }
      if {$edge eq "south" && [$box yMin] > $bar_y1 && [$box yMin] - $bar_y1 < $reach} {
        lappend straps [list [$box xMin] [expr {$bar_y1 - $overlap}] [$box xMax] [expr {[$box yMin] + $overlap}]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    odb::dbSBox_create $wire $topmetal1 {*}$strap STRIPE
    incr joined
  }
}
puts "Straps joined to the tap bars: $joined"

# Tap pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach tap $taps {
    lassign $tap tap_net edge x y
    if {$tap_net ne $net_name} {
      continue
    }
    # The pin stays inside its bar: one reaching below it stood beside a
    # strap of the other net that ends at the bar's spacing
    set bar [lindex $tap 4]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $topmetal1 \
      [grid_point [expr {$x - $tap_length / 2}]] \
      [expr {max([grid_point [expr {$y - $tap_length / 2}]], [lindex $bar 1])}] \
      [grid_point [expr {$x + $tap_length / 2}]] \
      [expr {min([grid_point [expr {$y + $tap_length / 2}]], [lindex $bar 3])}]
    $pin setPlacementStatus FIRM
  }
}

# No TopMetal1 shape, wire or via, may lie closer than the clearance to the
# keep-out or to a tap bar or tap pin of the other net.
set close 0
foreach net_name {VDD VSS} {
  set rects [list [list $keepout_rect "keep-out"]]
  foreach tap $taps {
    if {[lindex $tap 0] ne $net_name} {
      lappend rects [list [lindex $tap 4] "[lindex $tap 0] bar at x = [format %.2f [lindex $tap 2]] um"]
    }
  }
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  foreach bterm [[$block findNet $other] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend rects [list [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] \
          "$other pin at x = [format %.2f [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]] um"]
      }
    }
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      foreach shape [top_metal_rects $box] {
        foreach rect $rects {
          lassign $rect corners what
          set gap [rect_gap $shape $corners]
          if {$gap < $strap_clearance} {
            puts [format "TopMetal1 %s of %s at (%.2f, %.2f) %.3f um from the %s" \
              [expr {[$box isVia] ? "via" : "wire"}] $net_name [expr {double([lindex $shape 0]) / $dbu}] \
              [expr {double([lindex $shape 1]) / $dbu}] [expr {double($gap) / $dbu}] $what]
            incr close
          }
        }
      }
    }
  }
}
if {$close > 0} {
  error "$close TopMetal1 shapes lie closer than $keepout_strap_clearance um to the keep-out or a tap of the other net"
}

# Tap points, as the sign-off configuration names its supply sources
set tap_file [open $results/supply_taps.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach tap $taps {
    lassign $tap tap_net edge x y
    if {$tap_net eq $net_name} {
      lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
    }
  }
  puts $tap_file "sources.$net_name = \[[join $points {, }]\]"
}
close $tap_file
puts "Supply taps (net, edge, layer, x, y in um):"
foreach tap $taps {
  lassign $tap net_name edge x y
  puts [format "  %-4s %-6s TopMetal1 %8.2f %8.2f" $net_name $edge $x $y]
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_grid.odb
write_def $results/3_grid.def
