# Global route of the clock tree's database as the route stage starts it,
# for the congestion map; no database is written

source [file join [file dirname [info script]] settings.tcl]

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $results/6_cts.odb
set ::clock_tree_built 1
dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source [file join [file dirname [info script]] wire_rc.tcl]
set_estimate_rules
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -congestion_iterations 50 -verbose

source [file join [file dirname [info script]] congestion_grid.tcl]
