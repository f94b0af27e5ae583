# Split hold, release 1.4: the database of the fix from its spliced DEF
# (9_eco.odb, the name that the hand-off reads),
# with the spares that it leaves unused marked again, and a first look at
# the new paths' timing with our own extraction

source [file join [file dirname [info script]] .. flow settings.tcl]

set work $::env(ECO_OUT)
set results $work
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $work/eco.def
set block [ord::get_db_block]

# Protection
# A DEF keeps no dont-touch marks, so the spares and tie nets that the fix
# leaves alone get theirs back, and the used ones stay unmarked.
set used {}
set input [open $work/used_spares.txt r]
while {[gets $input line] >= 0} {
  if {[string index $line 0] ne "#" && [string trim $line] ne ""} {
    lappend used [lindex $line 0]
  }
}
close $input
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
    $inst setDoNotTouch 1
    incr marked
  }
}
set changed {}
set input [open $work/changed_nets.txt r]
while {[gets $input line] >= 0} {
  if {[string index $line 0] ne "#" && [string trim $line] ne ""} {
    lappend changed [lindex $line 0]
  }
}
close $input
foreach net [$block getNets] {
  if {[string match spare_*_net_* [$net getName]] && [lsearch -exact $changed [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}
puts "ECO: $marked spare cells marked dont-touch, [llength $used] used"

# Timing
set ::clock_tree_built 1
dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
set_estimate_rules
extract_corners $work/eco [dict keys $timing_modes]

foreach scene [lsort [dict keys $timing_modes]] {
  foreach corner {slow fast} {
    puts [format "ECO: %-20s setup %8.3f ns, hold %8.3f ns" ${scene}_$corner \
      [worst_slack -max -scene ${scene}_$corner] [worst_slack -min -scene ${scene}_$corner]]
  }
}

# The new paths: through the hold register, and through each new net
set new_nets {}
foreach name $changed {
  if {[string match eco_split_hold_* $name] || $name eq "u_regs.split_hold"} {
    lappend new_nets $name
  }
}
foreach scene {func_slow func_fast scan_shift_fast tap_slow tap_fast} {
  set kind [expr {[string match *_slow $scene] ? "max" : "min"}]
  foreach name $new_nets {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $kind -scene $scene]
    foreach path $paths {
      puts [format "ECO: new path %-16s %-32s %s slack %7.3f ns" $scene $name $kind [get_property $path slack]]
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set antennas [check_antennas -report_file $work/eco_antenna.rpt]
puts "ECO: nets over the antenna ratio: $antennas"

write_db $work/9_eco.odb
write_verilog $work/eco.v
