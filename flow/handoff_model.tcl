# Timing model of the hand-off layout at one corner, in the functional mode

source [file join [file dirname [info script]] handoff_corner.tcl]

# The model is written without the constraints' port drivers, so that the
# chip's own drivers set the slews at the block's pins and no driver delay
# is counted twice.
rename set_driving_cell port_driver_skipped
proc set_driving_cell {args} {}
read_sdc $root/constraints/cfr_func.sdc
rename set_driving_cell {}
rename port_driver_skipped set_driving_cell
read_spef $spef

write_timing_model -library_name cfr_top_$corner -cell_name $top $handoff/${top}_$corner.lib
