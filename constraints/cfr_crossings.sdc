# Asynchronous inputs and tck crossings

# Resets
# Each reset asserts at once and is released through the synchroniser of its
# own domain, or straight at the flops in test mode. The bound keeps the
# release within one core cycle of every flop it reaches.
# A zero input delay on the clock of each reset's own domain gives the ports an
# arrival, so the synchroniser inputs they feed count as timed endpoints.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cfg [get_ports rst_cfg_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]
foreach reset {rst_core_n rst_cfg_n trst_n} {
  set_max_delay $core_period -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# BIST request into clk_core
# The request is a level from a tck flop that reaches clk_core only through
# a two-flop synchroniser, so a bound of one core cycle is all it needs.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# BIST done and status into tck
# The done flag enters tck through a two-flop synchroniser. The other status
# bits hold still outside a run, and a TAP read of them counts only once the
# synchronised flag is set.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# Test mode
# test_mode changes only while the tester holds the core clocks, so it is
# static wherever the core clocks see it. It is bounded like a synchronised
# signal to keep the reset bypass tree short.
if {$test_mode_timed} {
  set test_mode_register [get_cells -of_objects $test_mode_pin]
  set_max_delay $core_period -ignore_clock_latency -from $test_mode_register -to [get_clocks {clk_core clk_cfg}]
  set_false_path -hold -from $test_mode_register -to [get_clocks {clk_core clk_cfg}]
}

# Scan inputs outside the scan modes
# With scan_en low every scan flop takes its functional input, so scan_in is
# never captured. Once the chains are stitched it is bounded like an
# asynchronous input. Before that it drives nothing and needs no bound.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {!$scan_ports_timed && [llength $scan_loads] > 0} {
  set_input_delay 0.0 -clock clk_core [get_ports scan_in*]
  set_max_delay $core_period -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}
