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

# Scan-out gates, which exist once the chains are stitched
set scan_out_gates [get_pins -quiet scan_out_gate_*/B]
if {[llength $scan_out_gates] > 0} {
  # scan_out shows the chains only with test_mode set, and the tester reads it
  # only in the scan modes, where it runs the core clocks itself. test_mode is
  # free here, so the gates are held closed: scan_out carries no data that is
  # read in this mode.
  set_case_analysis 0 $scan_out_gates
}
set test_mode_timed 1
source $constraints/cfr_crossings.sdc
