# Standalone constraints of every mode at one corner, for the hand-off

source [file join [file dirname [info script]] handoff_corner.tcl]

dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
  define_scene $mode -mode $mode -liberty $libs
}
read_spef $spef

# Early and late arrival of one clock edge at a register's clock pin, from
# that edge at the clock's port
proc edge_arrival {mode pin clock edge} {
  with_output_to_variable text [list report_arrival -scene $mode -digits 6 [get_pins $pin]]
  if {$edge eq "rise"} {
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
  } else {
    set pattern "\\($clock v\\) r \\S+ f (\\S+):(\\S+)"
  }
  if {![regexp $pattern $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no $edge arrival of $clock at $pin in mode $mode"
  }
  return [list $early $late]
}

# Port delays
# The constraints count port budgets from a register near the mean clock
# arrival (-reference_pin). Here each budget gets that register's arrival
# added, as the timer would add it at this corner: the late arrival to a
# late input and an early output, the early one to the others. Only the
# credit for the clock path that the port and the register share is lost,
# a few ps on outputs.
proc port_delay_line {mode line periods} {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
        -> command direction delay options pin ports]} {
    return $line
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    error "no clock in: $line"
  }
  set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
  set edge_time [expr {$edge eq "rise" ? 0.0 : [dict get $periods $clock] / 2.0}]
  lassign [edge_arrival $mode $pin $clock $edge] early late
  set early [expr {$early - $edge_time}]
  set late [expr {$late - $edge_time}]
  set sides [regexp -all -inline {\-(?:min|max)\M} $options]
  set options [string trim [regsub -all {\s*-(min|max)\M} $options ""]]
  if {$sides eq ""} {
    set sides {-min -max}
  }
  set lines {}
  foreach side $sides {
    if {$direction eq "input"} {
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set value [expr {$delay + $arrival}]
    } else {
      set arrival [expr {$side eq "-max" ? $early : $late}]
      set value [expr {$delay - $arrival}]
    }
    lappend lines [format "%s %.4f %s %s %s" $command $value $options $side $ports]
  }
  return [join $lines "\n"]
}

set corner_names {slow "1.08 V, 125 C" typ "1.2 V, 25 C" fast "1.32 V, -40 C"}
foreach mode [dict keys $timing_modes] {
  set written $handoff/${top}_${mode}_$corner.written
  write_sdc -mode $mode -digits 6 $written
  set source [open $written]
  set lines [split [read $source] "\n"]
  close $source
  file delete $written

  set out [open $handoff/${top}_${mode}_$corner.sdc w]
  puts $out "# $top, $mode mode, $corner corner ([dict get $corner_names $corner]), hand-off layout"
  puts $out "# Times in ns, loads in pF. Port delays include this corner's clock"
  puts $out "# arrival at the registers, so each corner has its own file."
  set periods {}
  foreach line $lines {
    if {[string match "#*" $line] && ![string match "####*" $line]} {
      continue
    }
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
      dict set periods $clock $period
    }
    puts $out [port_delay_line $mode $line $periods]
  }
  close $out
}
