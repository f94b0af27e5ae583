# Picture of a saved layout, drawn by OpenROAD's own viewer
# (openroad -exit flow/picture.tcl with QT_QPA_PLATFORM=offscreen)

source [file join [file dirname [info script]] settings.tcl]

set layout [setting_from_env PICTURE_DEF $results/5_detail_place.def]
set image [setting_from_env PICTURE_PNG $results/layout.png]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout

# Supply wires drawn over the cells would hide them
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

# Cells or nets picked out by name, such as the spares or the clock gates and
# their trees, over the cells alone. Each TYPE:PATTERN item of the setting
# takes a highlight colour of its own (a bare pattern names cells). Only the
# viewer's own session can select, so it runs there without a window.
set highlight [setting_from_env PICTURE_HIGHLIGHT ""]

# With PICTURE_GATES set, the clock gates and the flops behind each are
# picked out instead, the flops first so that the gates stay on top
if {[setting_from_env PICTURE_GATES 0]} {
  source [file join [file dirname [info script]] clock_gates.tcl]
  set flops {}
  set gates {}
  foreach gate [clock_gates] {
    lappend gates [$gate getName]
    foreach net [gated_nets $gate] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_s?df|^sg13g2_dll} [[$inst getMaster] getName]]} {
          lappend flops [$inst getName]
        }
      }
    }
  }
  set highlight {}
  foreach name $flops {
    lappend highlight "Inst:[string map {[ \\[ ] \\] * \\* ? \\?} $name]"
  }
  foreach name $gates {
    lappend highlight "Gate:[string map {[ \\[ ] \\] * \\* ? \\?} $name]"
  }
  puts "Clock gates picked out: [llength $gates], with [llength $flops] flops behind them"
  set ::gate_flops_group 4
}

if {$highlight eq ""} {
  save_image -width 2000 {*}$options $image
} else {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  gui::show [list apply {{items options image} {
    set group 0
    foreach item $items {
      if {[regexp {^Inst:(.+)$} $item -> pattern] && [info exists ::gate_flops_group]} {
        select -type Inst -name $pattern -highlight $::gate_flops_group
        continue
      }
      if {[regexp {^Gate:(.+)$} $item -> pattern]} {
        select -type Inst -name $pattern -highlight 1
        continue
      }
      if {[regexp {^(Inst|Net):(.+)$} $item -> type pattern]} {
        select -type $type -name $pattern -highlight $group
      } else {
        select -type Inst -name $item -highlight $group
      }
      incr group
    }
    save_image -width 2000 {*}$options $image
  }} $highlight $options $image] false
}
puts "Wrote $image"
