# Slack of given endpoints as the flow's repair stages see them, for a
# comparison with sign-off on the same layout

source [file join [file dirname [info script]] settings.tcl]

set database $::env(CORRELATION_DB)
set parasitics $::env(CORRELATION_PARASITICS)
set endpoints_file $::env(CORRELATION_ENDPOINTS)
set report_file $::env(CORRELATION_REPORT)

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
# Wire values: ours, or as the flow had them before, the
# platform's RC script (routed stages) or values from the LEF (placement)
switch -- [setting_from_env CORRELATION_WIRE_RC own] {
  own {
    source [file join [file dirname [info script]] wire_rc.tcl]
    set_estimate_rules
  }
  platform {
    source $platform/setRC.tcl
  }
  lef {
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
    set_wire_rc -clock -layers {Metal4 Metal5}
  }
  default {
    error "unknown wire values $::env(CORRELATION_WIRE_RC)"
  }
}

# Parasitics: an estimate, one SPEF file for every scene, or the flow's
# extraction per corner (PREFIX_slow.spef and PREFIX_fast.spef)
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extract {
    if {[info procs extract_corners] ne ""} {
      extract_corners [file rootname $report_file] [dict keys $timing_modes]
    } else {
      extract_parasitics -ext_model_file $extraction_rules
      write_spef [file rootname $report_file].spef
      read_spef [file rootname $report_file].spef
    }
  }
  *.spef {
    read_spef $parasitics
  }
  default {
    dict for {mode sdc} $timing_modes {
      foreach corner {slow fast} {
        read_spef -corner ${mode}_$corner ${parasitics}_$corner.spef
      }
    }
  }
}

# Each line: setup or hold, then the endpoint pin
set input [open $endpoints_file r]
set output [open $report_file w]
while {[gets $input line] >= 0} {
  lassign $line check pin_name
  if {$check eq "setup"} {
    set delay max
    set scene func_slow
  } elseif {$check eq "hold"} {
    set delay min
    set scene func_fast
  } else {
    error "unknown check '$check' in $endpoints_file"
  }
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $pin_name]
  }
  if {[llength $pins] != 1} {
    error "endpoint $pin_name not found"
  }
  set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $check path to $pin_name in $scene"
  }
  puts $output [format "%s\t%s\t%.6f" $check $pin_name [expr {[[lindex $paths 0] slack] * 1e9}]]
}
close $input
close $output
