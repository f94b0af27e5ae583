# Worst path of each path group in every mode, at one corner

source [file join [file dirname [info script]] settings.tcl]

set database [setting_from_env GROUPS_DB $results/9_eco.odb]
set corner [setting_from_env GROUPS_CORNER slow]
set parasitics [setting_from_env GROUPS_PARASITICS spef]
set spef [setting_from_env GROUPS_SPEF ""]
set table [setting_from_env GROUPS_TABLE $results/path_groups_$corner.tsv]
set clock_tree_built [setting_from_env GROUPS_CLOCK_TREE 1]

# Setup is judged at the slow corner and hold at the fast one, as sign-off does
switch -- $corner {
  slow {
    set libs $slow_libs
    set side max
    set check setup
  }
  fast {
    set libs $fast_libs
    set side min
    set check hold
  }
  default {
    error "GROUPS_CORNER must be slow or fast, not '$corner'"
  }
}

# Design and modes
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built $clock_tree_built
dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
  define_scene $mode -mode $mode -liberty $libs
}

# Parasitics, estimated and extracted as the layout stages do
source [file join [file dirname [info script]] wire_rc.tcl]
set_estimate_rules
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  extract {
    # The extraction reaches the timer only through files, which are large
    # and are not kept.
    set spef [file rootname $table]
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef.spef
    write_corner_spef $spef $corner
    read_spef ${spef}_$corner.spef
    file delete $spef.spef ${spef}_$corner.spef
  }
  spef {
    if {![file exists $spef]} {
      error "no SPEF file '$spef'"
    }
    read_spef $spef
  }
  default {
    error "GROUPS_PARASITICS must be placement, extract or spef, not '$parasitics'"
  }
}

# Path groups
# A path belongs to the first group whose start list matches the name of its
# startpoint or whose end list matches the name of its endpoint. Names are
# those of ports, registers and macros. Paths under a set_max_delay (the
# crossings) are a group of their own ahead of all of these, and whatever no
# group takes is "other".
set macro_names [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  format {^%s$} [string map {[ {\[} ] {\]} . {\.}} [string map {\\ {}} [$inst getName]]]
}]
set groups [list \
  band_ports {{^s_axis_b[01]_}} {{^m_axis_b[01]_}} \
  axi_ports {{^s_axil_}} {{^s_axil_}} \
  tap_scan_ports {{^(tck|tms|tdi|trst_n|scan_en)$} {^scan_in\[}} {{^tdo$} {^scan_out\[}} \
  bist_macro_pins {{^u_mbist\.}} [concat {{^u_mbist\.}} $macro_names] \
  delay_reads {{^u_delay\[\d\]\.}} {{^u_delay\[\d\]\.}} \
  energy_monitor {} {{^u_monitor\[\d\]\.}} \
  split_loop {{^u_split\.}} {{^u_split\.}} \
  slot_gain {{^u_slot\[\d\]\.} {^u_combine\.} {^u_gain\[\d\]\.}} \
    {{^u_slot\[\d\]\.} {^u_combine\.} {^u_gain\[\d\]\.}} \
]

# Groups that have no path by design, as group, check and modes
# The crossings carry set_false_path -hold.
set absent {
  crossings hold {func scan_shift scan_capture bist tap}
}

set start_points [concat [all_inputs] [all_registers -cells]]
set end_points [concat [all_outputs] [all_registers -cells]]
# The database and the timer escape the brackets of flat names, which the
# patterns leave out
set start_names [lmap point $start_points {string map {\\ {}} [get_full_name $point]}]
set end_names [lmap point $end_points {string map {\\ {}} [get_full_name $point]}]

# Indices of the names that match one of the patterns
proc matching {names patterns} {
  set found {}
  set index 0
  foreach name $names {
    foreach pattern $patterns {
      if {[regexp -- $pattern $name]} {
        lappend found $index
        break
      }
    }
    incr index
  }
  return $found
}

# Every pattern must name something in the design, whatever the mode
foreach {group start_patterns end_patterns} $groups {
  foreach pattern $start_patterns {
    if {[llength [matching $start_names [list $pattern]]] == 0} {
      error "group $group: start pattern '$pattern' matches no port, register or macro"
    }
  }
  foreach pattern $end_patterns {
    if {[llength [matching $end_names [list $pattern]]] == 0} {
      error "group $group: end pattern '$pattern' matches no port, register or macro"
    }
  }
}

# Start and end points of each group, and those left to the groups after it
proc untaken {indices taken} {
  return [lmap index $indices {
    if {[dict exists $taken $index]} {
      continue
    }
    set index
  }]
}

set every_start [lsearch -all $start_names *]
set every_end [lsearch -all $end_names *]
set taken_starts [dict create]
set taken_ends [dict create]
set plan {}
foreach {group start_patterns end_patterns} $groups {
  set own_starts [untaken [matching $start_names $start_patterns] $taken_starts]
  set own_ends [untaken [matching $end_names $end_patterns] $taken_ends]
  lappend plan [list $group $own_starts [untaken $every_start $taken_starts] \
    [untaken $every_end $taken_ends] $own_ends]
  foreach index $own_starts {
    dict set taken_starts $index 1
  }
  foreach index $own_ends {
    dict set taken_ends $index 1
  }
}
set free_starts [untaken $every_start $taken_starts]
lappend plan [list other $free_starts $free_starts [untaken $every_end $taken_ends] {}]

# Worst path between two sets of points, set_max_delay paths left out
proc worst_path {mode from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return ""
  }
  set from_points [lmap index $from {lindex $::start_points $index}]
  set to_points [lmap index $to {lindex $::end_points $index}]
  foreach path [find_timing_paths -path_delay $::side -scenes $mode -from $from_points -to $to_points \
      -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    if {![$path is_path_delay]} {
      return $path
    }
  }
  return ""
}

# Worst path of each group, mode by mode
set output [open $table w]
puts $output "# [file tail $database], $corner corner, parasitics: $parasitics [expr {$parasitics eq "spef" ? [file tail $spef] : ""}]"
puts $output [join {mode group check startpoint endpoint slack_ns} \t]
set missing {}
foreach mode [dict keys $timing_modes] {
  set rows {}

  # Crossings
  set crossing ""
  set all_paths [find_timing_paths -path_delay $side -scenes $mode -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $all_paths {
    if {[$path is_path_delay]} {
      set crossing $path
      break
    }
  }
  lappend rows crossings $crossing

  foreach item $plan {
    lassign $item group own_starts free_starts free_ends own_ends
    if {$group eq "other"} {
      set worst [worst_path $mode $free_starts $free_ends]
    } else {
      set worst [worst_path $mode $own_starts $free_ends]
      set to_own [worst_path $mode $free_starts $own_ends]
      if {$worst eq "" || ($to_own ne "" && [$to_own slack] < [$worst slack])} {
        set worst $to_own
      }
    }
    lappend rows $group $worst
  }

  # The groups together must hold the mode's worst path
  set least ""
  foreach {group path} $rows {
    if {$path ne "" && ($least eq "" || [get_property $path slack] < $least)} {
      set least [get_property $path slack]
    }
  }
  set mode_worst [expr {[llength $all_paths] ? [get_property [lindex $all_paths 0] slack] : ""}]
  if {$least eq "" || $mode_worst eq "" || abs($least - $mode_worst) > 1e-4} {
    error "mode $mode: the worst group path ($least ns) is not the mode's worst path ($mode_worst ns)"
  }

  foreach {group path} $rows {
    if {$path eq ""} {
      set allowed 0
      foreach {absent_group absent_check absent_modes} $absent {
        if {$absent_group eq $group && $absent_check eq $check && $mode in $absent_modes} {
          set allowed 1
        }
      }
      if {!$allowed} {
        lappend missing "$mode $group"
      }
      puts $output [join [list $mode $group $check - - none] \t]
      continue
    }
    puts $output [join [list $mode $group $check [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]] \t]
  }
}
close $output

if {[llength $missing] > 0} {
  error "groups without a $check path where one must be: [join $missing {, }] (table $table)"
}
puts "Wrote $table"
