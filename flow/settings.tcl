# Layout settings, by stage

set root [file normalize [file join [file dirname [info script]] ..]]
set top cfr_top

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs and results
set netlist [setting_from_env PNR_NETLIST $root/build/synth/cfr_top.v]
set sdc_files [setting_from_env PNR_SDC [list $root/constraints/cfr_func.sdc]]
set results [setting_from_env PNR_RESULTS $root/build/pnr]
file mkdir $results

# Kit
# Technology and standard cells come as the flow platform has them, since
# sign-off reads the layout with those views. The memories' views are the kit's.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_cells {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set macro_lefs {}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $macro_cells {
  lappend macro_lefs $kit/sg13g2_sram/lef/$cell.lef
  lappend slow_libs $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# Floorplan
set utilisation 0.52
set aspect_ratio 1.6
# The outline fixed at RTL freeze (width, height in um): 52% after the scan
# swap at 1.6:1 on the netlist of the freeze. Empty, it follows the netlist.
set frozen_outline {2298.24 1436.40}
# Margins of whole sites and rows keep the rows and tracks on the cells' grid
set core_margin_x 10.08
set core_margin_y 11.34
set keepout_width_share 0.30
set keepout_height_share [expr {1.0 / 3.0}]
set macro_halo 40.0
set slot_channel 350.0
set skew_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set delay_cell RM_IHPSG13_2P_512x16_c2_bm_bist
set slot_cell RM_IHPSG13_1P_256x16_c2_bm_bist
set skew_pattern {*u_skew*}
set delay_pattern {*u_delay*}
set slot_pattern {*u_slot*}

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_spacing 4.0
set clock_pin_span 40.0
set west_pins {s_axis_b0_* s_axis_b1_*}
set east_pins {m_axis_b0_* m_axis_b1_*}
set north_pins {s_axil_* tck tms tdi tdo trst_n scan_en scan_in* scan_out*}
set centre_pins {clk_core clk_cfg rst_core_n rst_cfg_n}

# Routing layers
set signal_layers {Metal2 TopMetal1}
set all_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chip_layers {TopMetal2}

# Power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch [expr {4 * $row_height}]
set topmetal1_width 16.0
set topmetal1_pitch 82.0
set tap_length 10.0
# The tap bars stay below the first and last rails, so that straps of the other net
# still reach down to those rails under a bar.
set tap_bar_height 8.0
set tap_join_reach 25.0
set keepout_strap_clearance 1.7
set tap_clearance 20.0
set north_taps {VDD VSS VDD VSS VDD VSS}
set south_taps {VSS VDD VSS VDD}

# Scan
set scan_clocks {clk_core clk_cfg}
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set chain_count 8
set chain_balance 0.02
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_out_gate sg13g2_and2_1
# The scan outputs are held low outside test mode by the TAP's test_mode register
set test_mode_register {u_tap.test_mode$*}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
# Synchronisers name their first flop first
set sync_first_stage {*.first$*}

# Parasitics
# Sign-off extracts with the kit's rules and via resistance, and scales
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. Our
# extraction reads 5% more capacitance than sign-off's nominal on the same
# layout, so its corner copies are scaled by less.
set extraction_rules $platform/IHP_rcx_patterns.rules
set extraction_capacitance_scale {slow 1.066 fast 0.838}

# Placement
set place_density 0.62
set clock_gate_cell sg13g2_slgcp_1
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Corners and modes
# From the clock tree on, every mode is timed at both corners, as sign-off
# times it, so that hold is repaired on the shift paths and the BIST ports too.
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $macro_cells {
  lappend fast_libs $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}
set timing_modes [dict create \
  func $root/constraints/cfr_func.sdc \
  scan_shift $root/constraints/cfr_scan_shift.sdc \
  scan_capture $root/constraints/cfr_scan_capture.sdc \
  bist $root/constraints/cfr_bist.sdc \
  tap $root/constraints/cfr_tap.sdc]

# Clock tree
set port_buffer sg13g2_buf_2
set port_buffer_reach 60.0
set cts_tool_options [setting_from_env PNR_CTS_OPTIONS ""]
set clock_fanout 8
# Leaf clusters stay one below the fanout limit, which leaves room on each
# leaf net for the buffer of an early memory clock.
set cts_cluster_size [expr {$clock_fanout - 1}]
set memory_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set memory_clock_advance 0.3
set memory_clock_reach 300.0
set memory_clock_buffer sg13g2_buf_8
set memory_clock_delay sg13g2_buf_2
set clock_balance_buffer sg13g2_buf_4
set clock_balance_tolerance 0.05
# Global-route estimates on a routed layout read the worst setup endpoints
# 0.12 ns better than sign-off in the median, so repair before the ECO aims
# that much higher. The ECO times with sign-off's parasitics and needs none.
set setup_margin 0.12
set eco_setup_margin 0.0
set hold_margin 0.1
# The flow's hold on a finished layout came within 12 ps of sign-off's
# (runs/07_correlation.rst), and the ECO times with sign-off's own parasitics,
# so 0.05 ns covers the gap with room. 0.1 ns added 473 buffers to a layout
# whose hold had passed.
set eco_hold_margin 0.05

# Routing
set layer_adjustment 0.3
set route_gate_setup -0.3
set route_gate_hold -0.1
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}


# ECO
set eco_parasitics [setting_from_env ECO_PARASITICS ""]
set eco_spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Spare cells
# One group holds the design's common gates, two of its reset scan flops
# and their ties. 44 groups of 13 are 1% of the 57,026 cells that release
# 1.2 placed.
set spare_kinds {
  inv   sg13g2_inv_1     2
  buf   sg13g2_buf_2     1
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  and2  sg13g2_and2_1    1
  or2   sg13g2_or2_1     1
  mux2  sg13g2_mux2_1    1
  xnor2 sg13g2_xnor2_1   1
  flop  sg13g2_sdfrbpq_1 2
}
set spare_groups 44
set spare_low_cell sg13g2_tielo
set spare_high_cell $tie_high_cell
set spare_tie_fanout 8
set spare_clock_pin CLK
set spare_reset_pin RESET_B
set spare_clocks {clk_core clk_cfg}
set spare_clock_reach 100.0
set spare_margin 5.0
set spare_reach 300.0
