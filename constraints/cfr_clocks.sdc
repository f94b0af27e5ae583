# Clocks and timing environment, shared by every mode

# clk_core and clk_cfg come from one source with rising edges aligned at the
# pins, so both start at zero and every path between them is timed.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
create_clock -name tck -period $tck_period [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
