# Global placement

source [file join [file dirname [info script]] settings.tcl]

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

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_place.odb
write_def $results/4_place.def
