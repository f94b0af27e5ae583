# Clock trees, early memory clocks and timing repair in every mode

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $results/5_detail_place.odb
read_sdc -mode func [dict get $timing_modes func]
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs

source [file join [file dirname [info script]] wire_rc.tcl]
set_estimate_rules
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_of {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  return [get_pins $name/[[$iterm getMTerm] getName]]
}

proc pin_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Earliest, mean and latest clock arrival at the rising-edge flops of one
# clock, memories left out
proc register_latency {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# Memory clock pins off the tree
# The tree builder would balance the memories against the registers. Their
# clock pins wait on a net of their own per memory and join the tree at an
# earlier point once it stands.
set core_clock_net [[$block findBTerm clk_core] getNet]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_clock]
  set pins {}
  foreach name $memory_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getNet] ne $core_clock_net} {
      error "[$inst getName]/$name is not on clk_core"
    }
    $iterm disconnect
    $iterm connect $net
    lappend pins $iterm
  }
  lappend memories [list $inst $net $pins]
}
puts "Memory clock pins taken off the tree: [llength $memories] memories"

# Port buffers
# Every switching port gets a buffer of its own, and the clock ports get
# theirs from the tree. Each buffer then stands halfway between its port and
# the cells that it serves, since a row of them along the pins crowds the
# top gcells of the north edge, but no further from the pin than
# port_buffer_reach. A timing model lumps the port's own net into a pin
# load, so a long one there would lose its wire delay.
buffer_ports -inputs -outputs

# Ports that buffer_ports leaves alone, such as the scan outputs that the
# functional mode holds constant, get their buffer here.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -buffer_name port_buffer -net_name port_net
}

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set inner ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set inner [$iterm getNet]
    }
  }
  set others {}
  foreach iterm [$inner getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0} {
    continue
  }
  lassign [pin_centre $others] x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set share 0.5
  set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
  set reach [expr {$port_buffer_reach * [$block getDbUnitsPerMicron]}]
  if {$share * $distance > $reach} {
    set share [expr {$reach / $distance}]
  }
  $buffer setLocation [expr {round($pin_x + $share * ($x - $pin_x))}] [expr {round($pin_y + $share * ($y - $pin_y))}]
  incr moved
}
detailed_placement
puts "Port buffers moved towards their cells: $moved"

# Trees
# The tree leaves one load free on each of its nets, so that a memory's
# clock buffer can hang on any of them. The constraints bring the library's
# limit back once the tree stands.
set_max_fanout [expr {$clock_fanout - 1}] [current_design]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_tool_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
check_clock_gate_trees

# Nets of the clk_core tree, with the polarity of the clock on each
proc tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lappend found $item
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_buf_* { set flip 0 }
        sg13g2_inv_* { set flip 1 }
        default { continue }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $found
}

# Memory clocks on an earlier point
# Each memory gets a buffer beside its clock pins, fed from the tree net that
# reaches it nearest to the target without passing it, then delay buffers
# until it arrives within the tolerance.
lassign [register_latency clk_core] earliest mean latest
set target [expr {$mean - $memory_clock_advance}]
puts [format "clk_core registers %.3f to %.3f ns, mean %.3f ns; memory clock target %.3f ns" \
  $earliest $latest $mean $target]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($memory_clock_reach * $dbu)}]
set buffer_master [$db findMaster $memory_clock_buffer]
set candidates [dict create]
foreach item [tree_nets $core_clock_net] {
  lassign $item net inverted
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {!$inverted && $driver ne ""} {
    dict set candidates $net [list [get_property [pin_of $driver] arrival_max_rise] $loads]
  }
}

# Tree net for a memory at (x, y) whose arrival plus the given delay of the
# memory's own buffer comes nearest to the target without passing it. The
# net that the buffer hangs on already has room for it.
proc tree_net_for {x y delay {current ""}} {
  global candidates target reach clock_fanout
  set best ""
  dict for {tree_net figures} $candidates {
    lassign $figures arrival loads
    if {$loads >= $clock_fanout && $tree_net ne $current} {
      continue
    }
    set distance -1
    foreach iterm [$tree_net getITerms] {
      set box [[$iterm getInst] getBBox]
      set span [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < 0 || $span < $distance} {
        set distance $span
      }
    }
    if {$distance > $reach} {
      continue
    }
    set slack [expr {$target - $arrival - $delay}]
    if {$best eq "" || ($slack >= 0 && ($best_slack < 0 || $slack < $best_slack)) || \
        ($slack < 0 && $best_slack < 0 && $slack > $best_slack)} {
      set best $tree_net
      set best_slack $slack
    }
  }
  return $best
}

proc hang_on {buffer tree_net} {
  global candidates
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    set old [$input getNet]
    dict set candidates $old [list [lindex [dict get $candidates $old] 0] [expr {[lindex [dict get $candidates $old] 1] - 1}]]
    $input disconnect
  }
  dict set candidates $tree_net [list [lindex [dict get $candidates $tree_net] 0] [expr {[lindex [dict get $candidates $tree_net] 1] + 1}]]
  $input connect $tree_net
}

# A first guess of the buffer's delay places every memory. The delay seen
# then places each one again, for a few rounds, before delay cells make up
# the rest.
set buffers {}
foreach memory $memories {
  lassign $memory inst net pins
  lassign [pin_centre $pins] x y
  set tree_net [tree_net_for $x $y [expr {$memory_clock_advance / 2}]]
  if {$tree_net eq ""} {
    error "no tree net within reach of [$inst getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master [$net getName]_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  hang_on $buffer $tree_net
  lappend buffers $buffer
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moves 0
  foreach memory $memories buffer $buffers {
    lassign $memory inst net pins
    lassign [pin_centre $pins] x y
    set tree_net [[$buffer findITerm A] getNet]
    set delay [expr {[get_property [pin_of [lindex $pins 0]] arrival_max_rise] - [lindex [dict get $candidates $tree_net] 0]}]
    set better [tree_net_for $x $y $delay $tree_net]
    if {$better ne "" && $better ne $tree_net} {
      hang_on $buffer $better
      incr moves
    }
  }
  if {$moves == 0} {
    break
  }
}
estimate_parasitics -placement

foreach memory $memories {
  lassign $memory inst net pins
  lassign [pin_centre $pins] x y
  set load_pins [lmap iterm $pins {pin_of $iterm}]
  for {set step 0} {$step < 8} {incr step} {
    set arrival [get_property [lindex $load_pins 0] arrival_max_rise]
    if {$arrival >= $target - $clock_balance_tolerance} {
      break
    }
    insert_buffer -buffer_cell $memory_clock_delay -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$net getName]_delay -net_name [$net getName]_delayed
    estimate_parasitics -placement
  }
  puts [format "%-34s clock at %.3f ns, %.3f ns ahead of the mean register" \
    [$inst getName] $arrival [expr {$mean - $arrival}]]
}

# clk_cfg balanced to clk_core
# The two clocks share edges, so clk_cfg's shorter tree is delayed at its
# root until both end together, which saves hold buffers on every path from
# the register file into the core.
set port_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set port_location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu - 20.0}]]
set last_gain 0.0
for {set step 0} {$step < 16} {incr step} {
  set lag [expr {[lindex [register_latency clk_core] 1] - [lindex [register_latency clk_cfg] 1]}]
  if {$step > 0} {
    set last_gain [expr {$last_lag - $lag}]
  }
  if {$lag < max($clock_balance_tolerance, $last_gain / 2)} {
    break
  }
  set last_lag $lag
  insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets -of_objects [get_ports clk_cfg]] \
    -location $port_location -buffer_name clk_cfg_balance -net_name clk_cfg_balanced
  estimate_parasitics -placement
}
puts [format "clk_cfg balanced to clk_core within %.3f ns by %d buffers" $lag $step]

# Hand-placed clock cells stay as built
foreach inst [$block getInsts] {
  if {[regexp {_clock_buffer|_clock_delay|clk_cfg_balance} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Spare flops join the other spares now that their clocks are in the tree
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Constraints again, every mode, with the port budgets now on the tree
set ::clock_tree_built 1
dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
  if {$mode ne "func"} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
}
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Clock and timing figures
estimate_parasitics -placement
foreach clock {clk_core clk_cfg tck} {
  lassign [register_latency $clock] earliest mean latest
  puts [format "%-9s registers at %.3f to %.3f ns, mean %.3f ns, spread %.3f ns (slow)" \
    $clock $earliest $latest $mean [expr {$latest - $earliest}]]
}
report_clock_gates
report_clock_skew -scenes {func_slow func_fast} -digits 3
report_clock_latency -scenes {func_slow func_fast} -digits 3
foreach scene [lsort [dict keys $timing_modes]] {
  foreach corner {slow fast} {
    puts [format "%-22s setup %8.3f ns, TNS %9.3f; hold %8.3f ns, TNS %9.3f" ${scene}_$corner \
      [worst_slack -max -scene ${scene}_$corner] [total_negative_slack -max -scene ${scene}_$corner] \
      [worst_slack -min -scene ${scene}_$corner] [total_negative_slack -min -scene ${scene}_$corner]]
  }
}
report_clock_gate_checks
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/6_cts.odb
write_def $results/6_cts.def
