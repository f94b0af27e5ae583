# Clock and scan queries shared by the floorplan and scan stages

# Clock port behind a clock pin, through buffers, inverters and clock gates.
# Returns {port inverted}, or an empty list where the clock comes from logic.
proc clock_port {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set input A
      }
      sg13g2_buf_* {
        set input A
      }
      sg13g2_*lgcp_* {
        set input CLK
      }
      default {
        return {}
      }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return {}
}

# Flops on the scan clocks, as {inst port inverted} triples
proc scan_clock_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_port $clock_pin]
    if {[lindex $source 0] in $::scan_clocks} {
      lappend flops [list $inst {*}$source]
    }
  }
  return $flops
}
