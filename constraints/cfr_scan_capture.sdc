# Scan capture, one pulse at the tester's rate

set core_period 40.0
set cfg_period 40.0
set tck_period 40.0
set constraints [file dirname [file normalize [info script]]]
source $constraints/cfr_clocks.sdc
source $constraints/cfr_mode_pins.sdc

# Test mode is set. scan_en is left free, as in shift, so that the fall before the
# capture pulse and the rise after it are timed.
set_case_analysis 1 $test_mode_pin

set scan_ports_timed 1
source $constraints/cfr_ports.sdc
set test_mode_timed 0
source $constraints/cfr_crossings.sdc
