# Capacity and usage of every gcell of the last global route, by layer

set congestion_grid [setting_from_env CONGESTION_GRID $results/7_congestion_grid.csv]
set congestion_block [ord::get_db_block]
set congestion_dbu [$congestion_block getDbUnitsPerMicron]
set gcells [$congestion_block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  error "no gcell grid: run global_route first"
}
set die [$congestion_block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] in $all_layers} {
    lappend routing_layers $layer
  }
}

set output [open $congestion_grid w]
puts $output [join [concat {x_index y_index x_min y_min x_max y_max} [concat {*}[lmap layer $routing_layers {
  list [$layer getName]_[string tolower [$layer getDirection]]_capacity [$layer getName]_usage
}]]] ,]
for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
  for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
    set row [list $x $y]
    foreach value [list [lindex $grid_x $x] [lindex $grid_y $y] [lindex $grid_x $x+1] [lindex $grid_y $y+1]] {
      lappend row [format %.3f [expr {double($value) / $congestion_dbu}]]
    }
    foreach layer $routing_layers {
      lappend row [expr {int([$gcells getCapacity $layer $x $y])}] [expr {int([$gcells getUsage $layer $x $y])}]
    }
    puts $output [join $row ,]
  }
}
close $output

# Die, macros and placement blockages, to draw the map against
set outlines [open [file rootname $congestion_grid]_outlines.csv w]
puts $outlines "kind,name,x_min,y_min,x_max,y_max"
set boxes [list [list die $top $die]]
foreach inst [$congestion_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [list macro [$inst getName] [$inst getBBox]]
  }
}
foreach blockage [$congestion_block getBlockages] {
  lappend boxes [list blockage placement [$blockage getBBox]]
}
foreach item $boxes {
  lassign $item kind name box
  puts $outlines [join [concat [list $kind $name] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $congestion_dbu}]
  }]] ,]
}
close $outlines
puts "Wrote $congestion_grid"
