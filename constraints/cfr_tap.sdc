# TAP access while the core runs

set core_period 8.138
set cfg_period 16.276
set tck_period 40.0
set constraints [file dirname [file normalize [info script]]]
source $constraints/cfr_clocks.sdc
source $constraints/cfr_mode_pins.sdc

# Only scan_en is held. The TAP can load SCAN_MODE or start the BIST in this
# mode, so test_mode and the BIST selection stay free and every path out of
# their flops is timed here.
set_case_analysis 0 [get_ports scan_en]

set scan_ports_timed 0
source $constraints/cfr_ports.sdc
set test_mode_timed 1
source $constraints/cfr_crossings.sdc
