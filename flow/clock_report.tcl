# Clock insertion delay and skew per clock on the hand-off layout, at one
# corner, with the parasitics of the whole sign-off run. One corner is loaded
# in each session, as sign-off times them.
#
# CLOCK_CORNER: slow or fast; CLOCK_SPEF: sign-off's SPEF of that corner;
# CLOCK_REPORT: the file written.
#
# For each clock of the functional mode the arrivals at the clock pins of its
# flops and latches are taken, late (max) arrivals, from the clock source's
# edge: a pin that a falling edge clocks (arrival past half the period) is
# taken from that edge. Memory clock pins are reported apart, since the tree
# makes them early by design, and clock gates are left out. Each clock
# gate gets a line of its own in a second file (CLOCK_GATE_REPORT), since
# the first holds one line a clock.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

set corner [setting_from_env CLOCK_CORNER slow]
set spef [setting_from_env CLOCK_SPEF ""]
set report [setting_from_env CLOCK_REPORT $results/clock_report_$corner.txt]
set gate_report [setting_from_env CLOCK_GATE_REPORT [file rootname $report]_gates.txt]
if {![file exists $spef]} {
  error "no SPEF for the $corner corner: '$spef'"
}
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
foreach lib $libs {
  read_liberty $lib
}
read_db $results/9_eco.odb
set ::clock_tree_built 1
read_sdc $root/constraints/cfr_func.sdc
read_spef $spef

set out [open $report w]
puts $out "# clock, corner, flops, min, mean, max arrival (ns), skew (ns), memory pins, their mean arrival (ns)"
set clocks {}
foreach clock_object [all_clocks] {
  lappend clocks [get_name $clock_object]
}
foreach clock [lsort $clocks] {
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  set memory {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "*lgcp*" $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no arrival at [get_full_name $pin]"
    }
    if {$arrival > $period / 2.0} {
      set arrival [expr {$arrival - $period / 2.0}]
    }
    if {[string match "RM_IHPSG13_*" $cell]} {
      lappend memory $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock $clock reaches no flop"
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set memory_mean [expr {[llength $memory] ? [tcl::mathop::+ {*}$memory] / [llength $memory] : 0.0}]
  puts $out [format "CLOCK %s %s %d %.4f %.4f %.4f %.4f %d %.4f" $clock $corner [llength $arrivals] \
    $low $mean $high [expr {$high - $low}] [llength $memory] $memory_mean]
}
close $out
puts "Wrote $report"

# Clock gates
set out [open $gate_report w]
puts $out "# clock, corner, gate, flops, arrival at its clock pin, min, mean, max arrival at its flops, spread (ns)"
foreach gate [clock_gates] {
  set clock [get_name [lindex [get_property [timing_pin [$gate findITerm CLK]] clocks] 0]]
  lassign [clock_gate_arrivals $gate] clock_arrival count low mean high
  puts $out [format "GATE %s %s %s %d %.4f %.4f %.4f %.4f %.4f" $clock $corner [string map {\\ ""} [$gate getName]] \
    $count $clock_arrival $low $mean $high [expr {$high - $low}]]
}
close $out
puts "Wrote $gate_report"
