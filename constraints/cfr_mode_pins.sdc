# Registers that select the mode

# Each is found among the registers by its RTL name, so a change of cell or
# suffix in synthesis or layout still finds it, and a name that matches none
# or several stops the constraints.
proc mode_register {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] registers, not one"
  }
  return [get_pins -of_objects $found -filter "name == Q"]
}

set test_mode_pin [mode_register {^u_tap[./]test_mode\M}]
set func_off_pin [mode_register {^u_mbist[./]func_off\M}]
set bist_enable_pin [mode_register {^u_mbist[./]bist_en\M}]
