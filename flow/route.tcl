# Global routing, antenna repair, fill and detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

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

proc report_scenes {} {
  foreach scene [lsort [dict keys $::timing_modes]] {
    foreach corner {slow fast} {
      puts [format "%-22s setup %8.3f ns, TNS %9.3f; hold %8.3f ns, TNS %9.3f" ${scene}_$corner \
        [worst_slack -max -scene ${scene}_$corner] [total_negative_slack -max -scene ${scene}_$corner] \
        [worst_slack -min -scene ${scene}_$corner] [total_negative_slack -min -scene ${scene}_$corner]]
    }
  }
}

# Global routing
# The tracks lie on the cells' grid, so a light cut of capacity is enough
# for the detailed router to find its way.
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $results/7_congestion.rpt
estimate_parasitics -global_routing
report_scenes

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes
report_clock_gate_checks

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
set antenna_nets [check_antennas]
puts "Nets over the antenna ratio after repair on the global routes: $antenna_nets"

# Detailed routing starts only from a route that the router can finish and
# a timing that the last repairs can close.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < $route_gate_setup || $hold_slack < $route_gate_hold} {
  error [format "timing at global route too far off to route in detail: setup %.3f ns, hold %.3f ns" \
    $setup_slack $hold_slack]
}

# Fill
# Plain fill only, since the kit's decap cells break rule M1.b. Filled
# before detailed routing, the rows route clean.
filler_placement $fill_cells
global_connect

# Detailed routing
detailed_route -output_drc $results/7_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
set antenna_nets [check_antennas -report_file $results/7_antenna.rpt]
puts "Nets over the antenna ratio after detailed routing: $antenna_nets"

write_db $results/7_route.odb
write_def $results/7_route.def
