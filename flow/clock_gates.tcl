# Clock gate queries shared by the layout stages and the clock report

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      lappend gates $inst
    }
  }
  return $gates
}

# Nets from a gate's output down through the buffers and inverters of its
# own tree
proc gated_nets {gate} {
  set nets {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Clock pins of the flops and latches behind a gate
proc gated_clock_pins {gate} {
  set pins {}
  foreach net [gated_nets $gate] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && [$master getName] ne $::clock_gate_cell} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Every gate must hang on a net of its clock's tree, not on the port, and
# drive a tree of its own within the library's fanout limit
proc check_clock_gate_trees {} {
  set buffers 0
  set widest 0
  foreach gate [clock_gates] {
    set name [string map {\\ ""} [$gate getName]]
    if {[llength [[[$gate findITerm CLK] getNet] getBTerms]] > 0} {
      error "clock gate $name is not on a tree net of its clock"
    }
    set nets [gated_nets $gate]
    incr buffers [expr {[llength $nets] - 1}]
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads > $::clock_fanout} {
        error "net [$net getName] behind clock gate $name drives $loads pins, over the limit of $::clock_fanout"
      }
      set widest [expr {max($widest, $loads)}]
    }
  }
  puts "Clock gate trees: [llength [clock_gates]] gates, $buffers buffers behind them, at most $widest loads a net"
}

proc timing_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  return [get_pins $name/[[$iterm getMTerm] getName]]
}

# Late arrival at a gate's clock pin, then the flops behind it: count,
# earliest, mean and latest late arrival
proc clock_gate_arrivals {gate} {
  set arrivals {}
  foreach iterm [gated_clock_pins $gate] {
    lappend arrivals [get_property [timing_pin $iterm] arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  return [list [get_property [timing_pin [$gate findITerm CLK]] arrival_max_rise] [llength $arrivals] \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted end]]
}

# One line per gate, then per clock the gated flops against the free ones
proc report_clock_gates {} {
  set gated {}
  set clocks {}
  foreach gate [clock_gates] {
    set clock [get_name [lindex [get_property [timing_pin [$gate findITerm CLK]] clocks] 0]]
    lassign [clock_gate_arrivals $gate] clock_arrival count earliest mean latest
    puts [format "Clock gate %-48s %-8s %4d flops, clock pin %.3f ns, flops %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      [string map {\\ ""} [$gate getName]] $clock $count $clock_arrival $earliest $latest $mean [expr {$latest - $earliest}]]
    foreach iterm [gated_clock_pins $gate] {
      dict set gated [get_full_name [timing_pin $iterm]] 1
    }
    dict set clocks $clock 1
  }
  foreach clock [dict keys $clocks] {
    set free {}
    set behind {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      if {[dict exists $gated [get_full_name $pin]]} {
        lappend behind [get_property $pin arrival_max_rise]
      } else {
        lappend free [get_property $pin arrival_max_rise]
      }
    }
    set all [lsort -real [concat $free $behind]]
    set free_mean [expr {[llength $free] ? [tcl::mathop::+ {*}$free] / [llength $free] : 0.0}]
    puts [format "%-9s gated flops %5d at a mean of %.3f ns, free flops %5d at %.3f ns, all flops %.3f to %.3f ns" $clock \
      [llength $behind] [expr {[tcl::mathop::+ {*}$behind] / [llength $behind]}] \
      [llength $free] $free_mean [lindex $all 0] [lindex $all end]]
  }
}

# Setup and hold of the gates' enables, the worst over every mode at each
# corner, and the worst path of each
proc report_clock_gate_checks {} {
  set enables [lmap gate [clock_gates] {timing_pin [$gate findITerm GATE]}]
  if {[llength $enables] == 0} {
    puts "Clock gate enables: no clock gates"
    return
  }
  foreach corner {slow fast} {
    set worst [dict create]
    foreach mode [lsort [dict keys $::timing_modes]] {
      foreach {check delay} {setup max hold min} {
        foreach path [find_timing_paths -to $enables -path_delay $delay -scenes ${mode}_$corner -group_path_count 1] {
          set slack [get_property $path slack]
          if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack [get_full_name [get_property $path endpoint]] $mode]
          }
        }
      }
    }
    foreach check {setup hold} {
      if {![dict exists $worst $check]} {
        error "no $check check on the clock gate enables at the $corner corner"
      }
    }
    lassign [dict get $worst setup] setup_slack setup_pin setup_mode
    lassign [dict get $worst hold] hold_slack hold_pin hold_mode
    puts [format "Clock gate enables, %s corner: setup %.3f ns (%s, %s), hold %.3f ns (%s, %s)" $corner \
      $setup_slack $setup_pin $setup_mode $hold_slack $hold_pin $hold_mode]
    dict set worst_mode $corner [list $setup_mode $hold_mode]
  }
  report_checks -to $enables -path_delay max -scenes [lindex [dict get $worst_mode slow] 0]_slow -digits 3
  report_checks -to $enables -path_delay min -scenes [lindex [dict get $worst_mode fast] 1]_fast -digits 3
}
