# Timing model of the hand-off layout in one mode at one corner

source [file join [file dirname [info script]] handoff_corner.tcl]

set mode [setting_from_env HANDOFF_MODE ""]
if {![dict exists $timing_modes $mode]} {
  error "unknown mode '$mode'"
}

# The model is written without the constraints' port drivers, so that the
# chip's own drivers set the slews at the block's pins and no driver delay
# is counted twice.
rename set_driving_cell port_driver_skipped
proc set_driving_cell {args} {}
read_sdc [dict get $timing_modes $mode]
rename set_driving_cell {}
rename port_driver_skipped set_driving_cell
read_spef $spef

# In func the BIST's func_off is 0, which lets data through every gate that
# it drives. Held as a constant, the model writer takes its nets as quiet,
# while sign-off's timer still carries their slew into those gates (12 ps at
# the valid outputs). As a false path from the register it keeps both the
# same paths and sign-off's slews.
if {$mode eq "func"} {
  unset_case_analysis $func_off_pin
  set_false_path -from [get_cells -of_objects $func_off_pin]
}

set name ${top}_${mode}_$corner
write_timing_model -library_name $name -cell_name $top $handoff/$name.lib
