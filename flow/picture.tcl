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
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "Wrote $image"
