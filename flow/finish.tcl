# Final checks, hand-off views and timing on extracted wires

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $results/7_route.odb
set ::clock_tree_built 1
dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source [file join [file dirname [info script]] wire_rc.tcl]
set_estimate_rules

# Checks
check_placement -verbose
drt::check_drc -output_file $results/8_final_drc.rpt
set antenna_nets [check_antennas -report_file $results/8_final_antenna.rpt]
puts "Nets over the antenna ratio: $antenna_nets"

# Views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $results/8_final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

# Layout inputs of the GDS merge
set inputs [open $results/final_layouts.txt w]
puts $inputs "lyt $platform/sg13g2.lyt"
puts $inputs "map $platform/sg13g2.map"
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  puts $inputs "lef $lef"
}
puts $inputs "gds $platform/gds/sg13g2_stdcell.gds"
foreach cell $macro_cells {
  puts $inputs "gds $kit/sg13g2_sram/gds/$cell.gds"
}
close $inputs

# Timing on extracted wires
extract_corners $results/final [dict keys $timing_modes]
foreach scene [lsort [dict keys $timing_modes]] {
  foreach corner {slow fast} {
    puts [format "%-22s setup %8.3f ns, TNS %9.3f; hold %8.3f ns, TNS %9.3f" ${scene}_$corner \
      [worst_slack -max -scene ${scene}_$corner] [total_negative_slack -max -scene ${scene}_$corner] \
      [worst_slack -min -scene ${scene}_$corner] [total_negative_slack -min -scene ${scene}_$corner]]
  }
}
report_checks -path_delay max -scenes func_slow -digits 3
report_checks -path_delay min -scenes func_fast -digits 3
report_clock_gate_checks
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene {func_slow func_fast} {
  report_clock_skew -scenes $scene -digits 3
  report_clock_latency -scenes $scene -digits 3
}
report_clock_gates
report_design_area
