# Routing of the changed nets alone, on the scratch DEF in which every
# other wire is fixed special wiring

source [file join [file dirname [info script]] .. flow settings.tcl]

set work $::env(ECO_OUT)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $work/11_scratch.def

# The fix stays below the grid's TopMetal1
set eco_bottom_layer Metal2
set eco_top_layer Metal5
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -guide_file $work/11_scratch.guide -verbose
detailed_route -output_drc $work/11_scratch_drc.rpt -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer $eco_top_layer -verbose 1
write_def $work/11_scratch_routed.def
