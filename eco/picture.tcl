# Pictures of the fix's layout with its changed nets picked out, drawn by
# OpenROAD's own viewer (openroad -exit eco/picture.tcl with QT_QPA_PLATFORM=offscreen)

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)
set zoom_image $::env(PICTURE_ZOOM_PNG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

# Listed names
# The first word of a line is kept as written. Read as a Tcl list it would
# lose the backslashes of the DEF's escaped brackets.
proc listed_names {path} {
  set names {}
  set input [open $path r]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
      lappend names $name
    }
  }
  close $input
  return $names
}

set changed_nets [listed_names $::env(PICTURE_NETS)]
set used_spares [listed_names $::env(PICTURE_CELLS)]
set missing {}
foreach name $changed_nets {
  if {[$block findNet $name] eq "NULL"} {
    lappend missing $name
  }
}
foreach name $used_spares {
  if {[$block findInst $name] eq "NULL"} {
    lappend missing $name
  }
}
if {$changed_nets eq "" || $missing ne ""} {
  error "nets or cells not in $layout: $missing"
}

# Zoom area
# The changed nets' pins, with a margin for wires that leave their box
set zoom_margin 40.0
set units [$block getDbUnitsPerMicron]
set x_min Inf
set y_min Inf
set x_max -Inf
set y_max -Inf
foreach name $changed_nets {
  set box [[$block findNet $name] getTermBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set zoom_area [list [expr {$x_min / $units - $zoom_margin}] [expr {$y_min / $units - $zoom_margin}] \
  [expr {$x_max / $units + $zoom_margin}] [expr {$y_max / $units + $zoom_margin}]]
puts "Zoom area: [format {%.1f %.1f %.1f %.1f} {*}$zoom_area] um"

# Pictures
# Only the viewer's own session can select. A name without an unescaped
# *, ? or [ is compared exactly, and each must match one object. Display
# settings are set by hand for each picture, because those given to
# save_image stay in force after it.
set image_width 2000
set dim_layer_color #60606080
gui::show {
  foreach name $changed_nets {
    if {[select -type Net -name $name -highlight 0] != 1} {
      error "net $name is not matched exactly once"
    }
  }
  foreach name $used_spares {
    if {[select -type Inst -name $name -highlight 3] != 1} {
      error "cell $name is not matched exactly once"
    }
  }

  # The viewer's highlights are faint and one pixel wide, and they are lost
  # among wires in their own layer colours, so every layer is drawn in one
  # dim grey.
  gui::set_display_controls Layers/* color $dim_layer_color
  gui::set_display_controls Nets/* visible false
  save_image -width $image_width $image

  # Over an area this large the viewer leaves thin wires out unless Detailed
  # view is on
  gui::set_display_controls Nets/* visible true
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls {Misc/Detailed view} visible true
  save_image -width $image_width -area $zoom_area $zoom_image
} false
puts "Wrote $image and $zoom_image"
