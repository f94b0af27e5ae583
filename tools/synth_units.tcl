# Synthesis of cfr_top with every unit kept as a module, for the area by unit
# Arguments: netlist, constraints, threads, then the RTL sources in order.
# The settings are those of synth.tcl. Kept borders stop optimisation across
# units, so the total differs a little from the flat netlist's.

lassign $argv netlist sdc threads
set sources [lrange $argv 3 end]
set out [file dirname $netlist]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

set_thread_count $threads

# Libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of the mapping, as in synth.tcl
set barred {}
lappend barred sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
lappend barred sg13g2_lgcp_1 sg13g2_slgcp_1
lappend barred sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
lappend barred sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
lappend barred sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_sighold
set_dont_use $barred

# Registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units kept
set_keep_hierarchy {
  cfr_skew cfr_hbi cfr_mag cfr_delay cfr_peak cfr_slot cfr_combine cfr_gain
  cfr_monitor cfr_split cfr_regs cfr_mbist cfr_tap
  cfr_sram_sp256x16 cfr_sram_dp512x16 cfr_sram_dp256x32
}

# Design and constraints
read_rtl -top cfr_top {*}$sources
link_design cfr_top
read_sdc -read_dir /opt/signoff $sdc
set_clock_uncertainty -setup 0.45 [all_clocks]

# Mapping
synthesize
write_netlist $netlist

# Reports
report_design_area
report_cell_usage
