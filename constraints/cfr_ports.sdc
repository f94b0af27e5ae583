# Port environment and budgets by interface

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Band streams
set core_clock [at_mean_arrival clk_core]
set band_inputs [get_ports s_axis_*]
set band_outputs [get_ports m_axis_*]
set_input_delay {*}$core_clock -max 3.3 $band_inputs
set_input_delay {*}$core_clock -min 0.0 $band_inputs
set_output_delay {*}$core_clock -max 3.7 $band_outputs
set_output_delay {*}$core_clock -min 0.0 $band_outputs

# AXI4-Lite
set cfg_clock [at_mean_arrival clk_cfg]
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_clock -max 8.1 $register_inputs
set_input_delay {*}$cfg_clock -min 0.0 $register_inputs
set_output_delay {*}$cfg_clock -max 8.1 $register_outputs
set_output_delay {*}$cfg_clock -min 0.0 $register_outputs

# TAP
# TDO is launched on the falling edge of tck and is budgeted from that edge.
set tap_clock [at_mean_arrival tck]
set_input_delay {*}$tap_clock -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -clock_fall -max 20.0 [get_ports tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0.0 [get_ports tdo]

# Scan
# The chains hold clk_core and clk_cfg flops, so the scan ports are timed
# against both test clocks.
if {$scan_ports_timed} {
  set scan_inputs [get_ports {scan_en scan_in*}]
  set scan_outputs [get_ports scan_out*]
  foreach clock {clk_core clk_cfg} {
    set test_clock [at_mean_arrival $clock]
    set_input_delay {*}$test_clock -add_delay -max 20.0 $scan_inputs
    set_input_delay {*}$test_clock -add_delay -min 0.0 $scan_inputs
    set_output_delay {*}$test_clock -add_delay -max 20.0 $scan_outputs
    set_output_delay {*}$test_clock -add_delay -min 0.0 $scan_outputs
  }
}
