# Picture of a saved layout, drawn by OpenROAD's own viewer
# (openroad -exit flow/picture.tcl with QT_QPA_PLATFORM=offscreen)

source [file join [file dirname [info script]] settings.tcl]

set layout [setting_from_env PICTURE_DEF $results/5_detail_place.def]
set image [setting_from_env PICTURE_PNG $results/layout.png]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout

# Supply wires drawn over the cells would hide them
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

# Cells picked out by name, such as the spares, over the cells alone. Only
# the viewer's own session can select, so it runs there without a window.
set highlight [setting_from_env PICTURE_HIGHLIGHT ""]
if {$highlight eq ""} {
  save_image -width 2000 {*}$options $image
} else {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  gui::show [list apply {{pattern options image} {
    select -type Inst -name $pattern -highlight 0
    save_image -width 2000 {*}$options $image
  }} $highlight $options $image] false
}
puts "Wrote $image"
