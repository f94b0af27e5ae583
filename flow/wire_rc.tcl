# Wire and via parasitics of estimates and extraction, per corner

# Kit via resistances, from the technology LEF's cut layers
proc lef_cut_resistances {lef_file} {
  set values {}
  set layer ""
  set cut 0
  set input [open $lef_file r]
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && ![dict exists $values $layer]} {
          dict set values $layer [lindex $words 1]
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
          set cut 0
        }
      }
    }
  }
  close $input
  if {[dict size $values] == 0} {
    error "no cut layer resistance in $lef_file"
  }
  return $values
}

set cut_ohms [lef_cut_resistances $tech_lef]

# Estimates
# Estimates forecast our extraction from the kit's rules. The kit's via
# resistance goes into the database too, where extraction reads it.
proc set_estimate_rules {} {
  set_extraction_rules_file $::extraction_rules
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Extraction
# One nominal extraction, then a copy per corner with sign-off's spread of
# capacitance, each read on its own scenes.
proc write_corner_spef {spef_prefix corner} {
  set input [open $spef_prefix.spef r]
  set nominal [read $input]
  close $input
  if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
    error "$spef_prefix.spef: capacitance unit is not 1 PF"
  }
  set scale [dict get $::extraction_capacitance_scale $corner]
  set output [open ${spef_prefix}_$corner.spef w]
  puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $output
}

proc extract_corners {spef_prefix modes} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef_prefix.spef
  foreach corner [dict keys $::extraction_capacitance_scale] {
    write_corner_spef $spef_prefix $corner
    foreach mode $modes {
      read_spef -corner ${mode}_$corner ${spef_prefix}_$corner.spef
    }
  }
}
