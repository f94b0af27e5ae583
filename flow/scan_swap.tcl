# Scan flops in place of the core and register flops

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Flops by clock
set clock_count [dict create]
set untraced {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_port $clock_pin]
  if {$source eq ""} {
    lappend untraced [$inst getName]
  } else {
    dict incr clock_count [lindex $source 0]
  }
}
dict for {clock count} $clock_count {
  puts [format "%-10s %6d flops" $clock $count]
}
if {[llength $untraced] > 0} {
  error "[llength $untraced] flops have no clock port behind them, such as [lindex $untraced 0]"
}

# Swap
# The twin has two more pins, so the master can't be exchanged in place: the
# flop is made anew under its own name and takes back its connections.
set swapped 0
set kept 0
foreach flop [scan_clock_flops $block] {
  set inst [lindex $flop 0]
  set cell [[$inst getMaster] getName]
  if {![dict exists $scan_twins $cell]} {
    incr kept
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $cell]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

# Scan pins until the chains are stitched
# Each scan input takes its own flop's output and each enable takes scan_en,
# so the function stays the same and no pin is left open for timing.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop [scan_clock_flops $block] {
  set inst [lindex $flop 0]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_Q"]
    [$inst findITerm Q] connect $output
  }
  foreach {pin net} [list SCE $scan_enable SCD $output] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
puts "Swapped $swapped flops to their scan twins, $kept were scan flops already"

write_db $results/2_scan_swap.odb
write_def $results/2_scan_swap.def
