# Split hold, release 1.4: the netlist change on release 1.3's finished
# database, made with spare cells only. The nets are found from the RTL's
# register names; the wiring of every changed net is removed here and
# routed again by eco/route_changed.tcl.

set start_odb $::env(ECO_START_ODB)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

read_db $start_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Queries

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc pin_net {instance pin} {
  set net [[$instance findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$instance getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc master {instance} {
  return [[$instance getMaster] getName]
}

proc expect_master {instance pattern} {
  if {![string match $pattern [master $instance]]} {
    error "[$instance getName] is [master $instance], expected $pattern"
  }
}

proc centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A flop of the RTL, by register name (synthesis appends the flop's kind)
proc register {name} {
  set found {}
  set prefix "${name}\$_"
  foreach instance [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$instance getName]]
    if {[string equal -length [string length $prefix] $prefix $plain]} {
      lappend found $instance
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

# The pin that an AND term of an AOI cell pairs with the given one
proc aoi_partner {pin} {
  set partners {A1 A2 A2 A1 B1 B2 B2 B1}
  if {![dict exists $partners $pin]} {
    error "pin $pin is not in an AND term"
  }
  return [dict get $partners $pin]
}

# Every cell in the fan-in cone of a net, through combinational cells only
proc cone {net depth} {
  set cells {}
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $frontier {
      set cell [driver $current]
      if {[string match *sdfrbpq* [master $cell]] || [dict exists $cells [$cell getName]]} {
        continue
      }
      dict set cells [$cell getName] $cell
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# Nets of the design

set enable_flop [register u_regs.enable]
set enable [[$enable_flop findITerm Q] getNet]

# The enable's next state is nor2(cfg_in_reset, a22oi(keep, enable, merged, load)),
# so the pin paired with the enable carries "not loaded by a CTRL write"
set enable_nor [driver [pin_net $enable_flop D]]
expect_master $enable_nor sg13g2_nor2_*
set enable_aoi {}
foreach pin {A B} {
  set cell [driver [pin_net $enable_nor $pin]]
  if {[string match sg13g2_a22oi_* [master $cell]]} {
    set enable_aoi $cell
  }
}
if {$enable_aoi eq ""} {
  error "the enable's next state has no a22oi"
}
set ctrl_keep ""
foreach iterm [$enable_aoi getITerms] {
  if {[$iterm getNet] eq $enable} {
    set ctrl_keep [pin_net $enable_aoi [aoi_partner [[$iterm getMTerm] getName]]]
  }
}
if {$ctrl_keep eq ""} {
  error "the enable does not enter [$enable_aoi getName]"
}

# The strobe of byte 0, inverted
set strobe [[[register {u_regs.write_strobe[0]}] findITerm Q] getNet]
set strobe_low ""
foreach iterm [loads $strobe] {
  if {[string match sg13g2_inv_* [master [$iterm getInst]]]} {
    set strobe_low [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$strobe_low eq ""} {
  error "no inverter of write_strobe\[0\]"
}

set data_bit [[[register {u_regs.write_data[1]}] findITerm Q] getNet]

# The read of CTRL: the term that pairs the enable with the address decode
# in the fan-in of read data bit 0
set read0_cone [cone [pin_net [register {u_regs.s_axil_rdata[0]}] D] 8]
set ctrl_read ""
foreach iterm [loads $enable] {
  set cell [$iterm getInst]
  if {[dict exists $read0_cone [$cell getName]] && [string match sg13g2_a2*oi_* [master $cell]]} {
    set ctrl_read [pin_net $cell [aoi_partner [[$iterm getMTerm] getName]]]
  }
}
if {$ctrl_read eq ""} {
  error "no AND term of the enable in the read data's fan-in"
}

# Read data bit 1: o21ai(A1, A2, B1), where one A input is the inverted OR of
# the register values of bit 1 (it holds SKEW0[1] among them) and the other
# selects the response state
set read1_flop [register {u_regs.s_axil_rdata[1]}]
set read1_gate [driver [pin_net $read1_flop D]]
expect_master $read1_gate sg13g2_o21ai_*
set skew_bit [[[register {u_regs.skew0[1]}] findITerm Q] getNet]
set read1_values ""
set read1_pin ""
foreach pin {A1 A2} {
  set net [pin_net $read1_gate $pin]
  set sources {}
  dict for {name cell} [cone $net 6] {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] eq $skew_bit} {
        set read1_values $net
        set read1_pin $pin
      }
    }
  }
}
if {$read1_values eq ""} {
  error "no input of [$read1_gate getName] carries SKEW0\[1\]"
}

# The split's step permission: nor2(not ended_settled, not core enable)
set step_flop [register {u_split.step_allowed[1]}]
set step_gate [driver [pin_net $step_flop D]]
expect_master $step_gate sg13g2_nor2_*
set step_pin ""
foreach pin {A B} {
  if {![string match *sdfrbpq* [master [driver [pin_net $step_gate $pin]]]]} {
    set step_pin $pin
  }
}
if {$step_pin eq ""} {
  error "both inputs of [$step_gate getName] come from flops"
}
set core_disabled [pin_net $step_gate $step_pin]

# Spare group
# The clk_cfg spare flop nearest to the cells that the fix joins
set anchors [list $enable_flop $read1_flop $step_flop]
set hold_flop ""
set best 0
foreach instance [$block getInsts] {
  if {![string match spare_*_flop_* [$instance getName]]} {
    continue
  }
  if {![string match *clk_cfg* [[pin_net $instance CLK] getName]]} {
    continue
  }
  set cost 0
  foreach anchor $anchors {
    incr cost [distance $instance $anchor]
  }
  if {$hold_flop eq "" || $cost < $best} {
    set hold_flop $instance
    set best $cost
  }
}
regexp {^(spare_c\d+_r\d+)_} [$hold_flop getName] -> group
puts "ECO: spare group $group, flop [$hold_flop getName] on [[pin_net $hold_flop CLK] getName]"

proc spare {kind} {
  return [inst ${::group}_$kind]
}

# The inverted cfg_in_reset nearest the group, with room for a load
set reset_root [[[register u_cfg_in_reset_sync.q] findITerm Q] getNet]
set not_in_reset ""
set frontier [list $reset_root 0]
set seen {}
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net inverted]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {$inverted && [llength [loads $net]] < $fanout_limit} {
    set here [distance [driver $net] $hold_flop]
    if {$not_in_reset eq "" || $here < $nearest} {
      set not_in_reset $net
      set nearest $here
    }
  }
  foreach iterm [loads $net] {
    set cell [$iterm getInst]
    set kind [master $cell]
    if {[string match sg13g2_buf_* $kind]} {
      lappend frontier [[$cell findITerm X] getNet] $inverted
    } elseif {[string match sg13g2_inv_* $kind]} {
      lappend frontier [[$cell findITerm Y] getNet] [expr {!$inverted}]
    }
  }
}
if {$not_in_reset eq ""} {
  error "no inverted copy of cfg_in_reset with room for a load"
}

# Scan: the clk_cfg flop on the spare flop's clock leaf, nearest to it,
# whose scan input comes straight from another clk_cfg flop
set leaf [pin_net $hold_flop CLK]
set next_flop ""
foreach iterm [$leaf getITerms] {
  set cell [$iterm getInst]
  if {$cell eq $hold_flop || [string match spare_* [$cell getName]] || ![string match *sdfrbpq* [master $cell]]} {
    continue
  }
  set previous [driver [pin_net $cell SCD]]
  if {![string match *sdfrbpq* [master $previous]] || ![string match *clk_cfg* [[pin_net $previous CLK] getName]]} {
    continue
  }
  set here [distance $cell $hold_flop]
  if {$next_flop eq "" || $here < $nearest_next} {
    set next_flop $cell
    set nearest_next $here
  }
}
if {$next_flop eq ""} {
  error "no chained clk_cfg flop on [$leaf getName]"
}
set chain_net [pin_net $next_flop SCD]
set previous_flop [driver $chain_net]

# The scan enable buffer nearest the flop with room for a load
set scan_enable ""
foreach instance [$block getInsts] {
  if {![string match scan_en_buffer_* [$instance getName]]} {
    continue
  }
  set net [[$instance findITerm X] getNet]
  if {[llength [loads $net]] >= $fanout_limit} {
    continue
  }
  set here [distance $instance $hold_flop]
  if {$scan_enable eq "" || $here < $nearest_enable} {
    set scan_enable $net
    set nearest_enable $here
  }
}
if {$scan_enable eq ""} {
  error "no scan enable buffer with room for a load"
}

# Netlist change
# Each rewired spare and tie net loses its dont-touch mark first, since the
# database refuses to disconnect a pin of a marked cell or net.

set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

set used {}
proc wire {instance pin net} {
  set iterm [$instance findITerm $pin]
  set old [$iterm getNet]
  if {[$instance isDoNotTouch]} {
    $instance setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    if {[string match spare_*_net_* [$old getName]]} {
      $old setDoNotTouch 0
    }
    touch $old
    $iterm disconnect
  }
  if {[lsearch -exact $::used [$instance getName]] < 0} {
    lappend ::used [$instance getName]
  }
  $iterm connect $net
  touch $net
}

set hold [new_net u_regs.split_hold]
set hold_next [new_net eco_split_hold_next]
set hold_merged [new_net eco_split_hold_merged]
set hold_load [new_net eco_split_hold_load]
set hold_high [new_net eco_split_hold_reset_off]
set read_term [new_net eco_split_hold_read_low]
set read_values [new_net eco_split_hold_read_values]
set read_values_low [new_net eco_split_hold_read_values_low]
set core_stopped [new_net eco_split_hold_core_stopped]

# The register: loaded by a CTRL write with byte 0 strobed, cleared
# synchronously by the register reset like the other configuration bits.
# Its asynchronous reset is held off by the group's second inverter, whose
# input is already on a low tie. The group's tie-high stays for a later
# fix: its output was open, so the frozen comparison would count it as a
# cell added.
wire [spare nor2_0] A $ctrl_keep
wire [spare nor2_0] B $strobe_low
wire [spare nor2_0] Y $hold_load
wire [spare mux2_0] A0 $hold
wire [spare mux2_0] A1 $data_bit
wire [spare mux2_0] S $hold_load
wire [spare mux2_0] X $hold_merged
wire [spare and2_0] A $hold_merged
wire [spare and2_0] B $not_in_reset
wire [spare and2_0] X $hold_next
wire $hold_flop D $hold_next
wire $hold_flop Q $hold
wire [spare inv_1] Y $hold_high
wire $hold_flop RESET_B $hold_high

# Readback on bit 1: the values' inverted OR is cleared while CTRL is read
# with the hold set
wire [spare nand2_0] A $hold
wire [spare nand2_0] B $ctrl_read
wire [spare nand2_0] Y $read_term
wire [spare nand2_1] A $read1_values
wire [spare nand2_1] B $read_term
wire [spare nand2_1] Y $read_values
wire [spare inv_0] A $read_values
wire [spare inv_0] Y $read_values_low
wire $read1_gate $read1_pin $read_values_low

# The split: no step while the hold is set
wire [spare or2_0] A $core_disabled
wire [spare or2_0] B $hold
wire [spare or2_0] X $core_stopped
wire $step_gate $step_pin $core_stopped

# Scan: the flop joins the chain ahead of the chosen flop
wire $hold_flop SCD $chain_net
wire $hold_flop SCE $scan_enable
wire $next_flop SCD $hold

# Checks of the change
dict for {name net} $changed {
  set count [llength [loads $net]]
  if {$count > $fanout_limit} {
    error "net $name has $count loads"
  }
}
foreach name $used {
  set instance [inst $name]
  foreach iterm [$instance getITerms] {
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_net_* [[$iterm getNet] getName]] \
        && $pin ne "${group}_inv_1/A"} {
      error "$pin is still tied"
    }
  }
}

# Pin access
# A spare's output was open, so wires of other nets may pass over it on the
# first two metals and leave the router no way in. Those nets are routed
# again too, except clock nets, whose wiring stays as the tree was built.
set access_margin [expr {round(0.25 * $dbu)}]
set outputs {}
foreach name $used {
  if {![string match spare_* $name]} {
    continue
  }
  foreach iterm [[inst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend outputs [list "$name/[[$iterm getMTerm] getName]" [expr {[$box xMin] - $access_margin}] \
        [expr {[$box yMin] - $access_margin}] [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
    }
  }
}
set access_nets {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
      continue
    }
    if {[$shape isVia] && ![string match Via1* [[$shape getTechVia] getName]]} {
      continue
    }
    foreach output $outputs {
      lassign $output pin x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        dict lappend access_nets [$net getName] $pin
      }
    }
  }
}
dict for {name pins} $access_nets {
  puts "ECO: net $name passes over [lsort -unique $pins] and is routed again"
  touch [$block findNet $name]
}

# The changed nets lose their wiring, to be routed again
set routed_before {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend routed_before $name
    odb::dbWire_destroy $wire
  }
}

puts "ECO: [llength $used] cells rewired: [lsort $used]"
puts "ECO: [dict size $changed] nets changed, [llength $routed_before] of them routed before"
puts "ECO: scan chain [$previous_flop getName] -> [$hold_flop getName] -> [$next_flop getName]"

set report [open $out_dir/changed_nets.txt w]
puts $report "# nets that the split hold fix routes again, one a line: name, loads, routed before (1/0), why"
dict for {name net} $changed {
  set why [expr {[dict exists $access_nets $name] ? "access" : "connection"}]
  puts $report "$name [llength [loads $net]] [expr {[lsearch -exact $routed_before $name] >= 0}] $why"
}
close $report

set report [open $out_dir/used_spares.txt w]
puts $report "# spare cells that the split hold fix uses: instance master"
foreach name [lsort $used] {
  if {[string match spare_* $name]} {
    puts $report "$name [master [inst $name]]"
  }
}
close $report

set report [open $out_dir/scan_insert.txt w]
puts $report "[$previous_flop getName] [$hold_flop getName] [$next_flop getName]"
close $report

write_def $out_dir/10_edit.def
