# Timing, slew and antenna repair on the finished layout, as an ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $results/8_final.odb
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

set block [ord::get_db_block]

proc report_scenes {} {
  foreach scene [lsort [dict keys $::timing_modes]] {
    foreach corner {slow fast} {
      puts [format "%-22s setup %8.3f ns, TNS %9.3f; hold %8.3f ns, TNS %9.3f" ${scene}_$corner \
        [worst_slack -max -scene ${scene}_$corner] [total_negative_slack -max -scene ${scene}_$corner] \
        [worst_slack -min -scene ${scene}_$corner] [total_negative_slack -min -scene ${scene}_$corner]]
    }
  }
}

proc extract {} {
  extract_corners $::results/eco [dict keys $::timing_modes]
}

# Each cell's master and place, and each net's pins, so that the nets that
# the repair touches can be found afterwards
proc layout_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}

# Timing before
# Sign-off's own parasitics, each corner on its scenes, where a sign-off run
# of this layout has left them, since they carry the corners' RC spread that
# our nominal extraction lacks. Otherwise our own extraction serves.
if {$eco_parasitics ne ""} {
  dict for {mode sdc} $timing_modes {
    foreach {corner spef} $eco_spef_names {
      read_spef -corner ${mode}_$corner $eco_parasitics/$spef.spef
    }
  }
} else {
  extract
}
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
set antennas_before [check_antennas]

# Edits
# Cells that stand stay where they are, so only new and resized cells move
# in legalisation.
lassign [layout_state] cells_before nets_before
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the touched nets
lassign [layout_state] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend moved $name
  }
}
set touched 0
dict for {name pins} $nets_after {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[lindex $pin 0] in $moved} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
global_route -end_incremental
puts "ECO: [llength $moved] cells new, resized or moved, $touched nets to route again"

# Routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
detailed_route -output_drc $results/9_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
set antennas_after [check_antennas -report_file $results/9_eco_antenna.rpt]
puts "Nets over the antenna ratio: $antennas_before before the ECO, $antennas_after after"

write_db $results/9_eco.odb
write_def $results/eco.def
write_verilog $results/eco.v

# Timing after
extract
report_scenes
report_clock_gate_checks
report_check_types -max_slew -max_capacitance -max_fanout -violators
