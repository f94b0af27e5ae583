# Scan chains stitched by placement, and the scan enable tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/4_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Position along a Hilbert curve laid over the die, so that cells close on
# the curve are close on the die as well
set hilbert_order 10
set hilbert_step [expr {double(max([$die dx], [$die dy])) / (1 << $hilbert_order)}]
proc hilbert_index {point} {
  global hilbert_order hilbert_step
  set x [expr {min(int([lindex $point 0] / $hilbert_step), (1 << $hilbert_order) - 1)}]
  set y [expr {min(int([lindex $point 1] / $hilbert_step), (1 << $hilbert_order) - 1)}]
  set n [expr {1 << $hilbert_order}]
  set index 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_cell {cell name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Scan cells and their clocks
set cells {}
set clock_count [dict create]
foreach flop [scan_clock_flops $block] {
  lassign $flop inst port inverted
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    error "[$inst getName] on $port is no scan cell"
  }
  set clock [expr {$inverted ? "$port falling" : $port}]
  lappend cells [list $inst $clock [hilbert_index [centre $inst]]]
  dict incr clock_count $clock
}

# Order
# One sequence holds the largest clock first and each further clock after
# it, each along the curve. Cut into equal pieces, it gives compact chains,
# each of which changes clock at most once.
set sequence {}
foreach {clock count} [lsort -stride 2 -index 1 -integer -decreasing $clock_count] {
  set members {}
  foreach cell $cells {
    if {[lindex $cell 1] eq $clock} {
      lappend members $cell
    }
  }
  lappend sequence {*}[lsort -integer -index 2 $members]
}
set total [llength $sequence]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $sequence $first $last]

  # A chain must not end on a synchroniser's first stage, whose output would
  # then reach a port: take the nearest earlier cell of the same clock instead.
  set end [expr {[llength $members] - 1}]
  if {[string match $sync_first_stage [[lindex $members $end 0] getName]]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {[lindex $candidate 1] eq [lindex $members $end 1] && \
          ![string match $sync_first_stage [[lindex $candidate 0] getName]]} {
        set members [lreplace $members $index $index [lindex $members $end]]
        set members [lreplace $members $end $end $candidate]
        break
      }
    }
  }
  lappend chains $members
}

# Test mode register, whose output holds the scan outputs low outside test mode.
# Gated by scan_en instead, each scan output would follow scan_en within the
# cycle in which the tester changes it, which leaves no time for the output's
# own budget.
set test_mode_found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $test_mode_register]
if {[llength $test_mode_found] != 1} {
  error "$test_mode_register matches [llength $test_mode_found] instances, not one"
}
set test_mode_net [[[$block findInst [lindex $test_mode_found 0]] findITerm Q] getNet]

# Scan ports, matched to the chains from west to east
proc port_x {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [[$pin getBBox] xMin]
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ports [list $index [port_x "scan_in\[$index\]"]]
}
set ports [lsort -real -index 1 $ports]
set centroids {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sum 0.0
  foreach cell [lindex $chains $chain] {
    set sum [expr {$sum + [lindex [centre [lindex $cell 0]] 0]}]
  }
  lappend centroids [list $chain [expr {$sum / [llength [lindex $chains $chain]]}]]
}
set chain_port [dict create]
foreach centroid [lsort -real -index 1 $centroids] port $ports {
  dict set chain_port [lindex $centroid 0] [lindex $port 0]
}

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    if {[[$inst getMaster] findMTerm SCE] eq "NULL"} {
      error "clock gate [$inst getName] has no test enable"
    }
    attach $inst SCE $scan_enable
    incr gates
  }
}

# Stitch
set dead_drivers {}
set stitched [open $results/scan_chains.txt w]
puts $stitched "# chain scan_in scan_out length, then each cell from scan_in on: position instance clock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set port [dict get $chain_port $chain]
  puts $stitched "chain $port scan_in\[$port\] scan_out\[$port\] [llength $members]"

  set previous_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach cell $members {
    lassign $cell inst clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # Lockup latch, open while the launching clock is low, so that the
      # capturing clock's late edge can't take the next bit.
      set point [centre $inst]
      set latch [add_cell $lockup_cell scan_lockup_$port $point]
      set tie [add_cell $tie_high_cell scan_lockup_tie_$port $point]
      attach $latch D $previous_net
      attach $latch GATE_N [[$previous_inst findITerm CLK] getNet]
      attach $latch RESET_B [output_net $tie L_HI]
      set previous_net [output_net $latch Q]
      puts $stitched "lockup $port [$latch getName] $previous_clock $clock"
      incr lockups
    }
    attach $inst SCD $previous_net
    attach $inst SCE $scan_enable
    puts $stitched "cell $port $position [$inst getName] $clock"
    set previous_net [output_net $inst Q]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  # Scan out, held low outside test mode
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dead_drivers [[$iterm getInst] getName]
      $iterm disconnect
    }
  }
  set gate [add_cell $scan_out_gate scan_out_gate_$port [centre $previous_inst]]
  attach $gate A $previous_net
  attach $gate B $test_mode_net
  attach $gate X $out_net
}
close $stitched

# Cells left without loads
# The constant drivers of the scan outputs, and any buffer that fed the
# clock gates' test enables, now drive nothing.
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend dead_drivers [$inst getName]
  }
}
set removed 0
while {[llength $dead_drivers] > 0} {
  set inst [$block findInst [lindex $dead_drivers 0]]
  set dead_drivers [lrange $dead_drivers 1 end]
  if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    } else {
      lappend inputs [$net getName]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $inputs {
    if {[$block findNet $net] eq "NULL"} {
      continue
    }
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend dead_drivers [[$iterm getInst] getName]
      }
    }
  }
}

# Scan enable tree
# Sinks are grouped along the curve, eight to a buffer, level by level, so
# that no buffer drives more than the library's fanout limit.
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lappend sinks $iterm
}
set level 0
set tree {}
while {[llength $sinks] > $scan_enable_fanout} {
  set ordered [lsort -integer -index 1 [lmap iterm $sinks {
    list $iterm [hilbert_index [centre [$iterm getInst]]]
  }]]
  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
    set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
    set x 0
    set y 0
    foreach member $group {
      lassign [centre [[lindex $member 0] getInst]] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    set name scan_en_buffer_${level}_[llength $next]
    set buffer [add_cell $scan_enable_buffer $name \
      [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]]
    set net [odb::dbNet_create $block ${name}_out]
    attach $buffer X $net
    foreach member $group {
      attach [[lindex $member 0] getInst] [[[lindex $member 0] getMTerm] getName] $net
    }
    lappend next [$buffer findITerm A]
    lappend tree $buffer
  }
  foreach iterm $next {
    attach [$iterm getInst] A $scan_enable
  }
  set sinks $next
  incr level
}

# Later repairs leave the tree's buffers as they are, so it stays a tree
foreach buffer $tree {
  $buffer setDoNotTouch 1
}

global_connect

# Summary
dict for {clock count} $clock_count {
  puts [format "%-18s %6d scan cells" $clock $count]
}
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "Chains: [llength $chains], lengths [lsort -integer $lengths], $lockups lockup latches"
puts "Clock gates with their test enable on scan_en: $gates"
puts "Scan enable tree: [llength $tree] buffers in $level levels, fanout at most $scan_enable_fanout"
puts "Cells without loads removed: $removed"
if {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) > $chain_balance * [tcl::mathfunc::max {*}$lengths]} {
  error "chain lengths differ by more than [expr {100 * $chain_balance}]%"
}

write_db $results/4_scan_stitch.odb
write_def $results/4_scan_stitch.def
