# Memory BIST at speed

set core_period 8.138
set cfg_period 16.276
set tck_period 40.0
set constraints [file dirname [file normalize [info script]]]
source $constraints/cfr_clocks.sdc
source $constraints/cfr_mode_pins.sdc

# The BIST owns every macro through its BIST port, with scan and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_mode_pin
set_case_analysis 1 $func_off_pin
set_case_analysis 1 $bist_enable_pin

set scan_ports_timed 0
source $constraints/cfr_ports.sdc
set test_mode_timed 0
source $constraints/cfr_crossings.sdc
