# Synthesis of cfr_top at the slow corner
# Arguments: netlist, constraints, threads, then the RTL sources in order.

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
# The standard cells come first, since the first Liberty sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire estimate falls back on the Liberty
# wire-load model, which is far too pessimistic for a block of this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of the mapping
set barred {}
# Scan flops are swapped in by the layout flow after the floorplan, and the
# outline is sized from that swap, so synthesis maps to plain flops only.
lappend barred sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
# Clock gates appear only where the RTL instantiates cfr_clock_gate.
lappend barred sg13g2_lgcp_1 sg13g2_slgcp_1
# The RTL holds no latch. The lockup latches of the chains are placed by
# the scan stitch, not by synthesis.
lappend barred sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
# Delay cells are left to hold repair in the layout flow.
lappend barred sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# The block has no three-state net and no bus keeper.
lappend barred sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_sighold
set_dont_use $barred

# Registers
# Every register of the RTL keeps its own flop and polarity, even where it is
# constant or equal to another, because the sign-off comparison with the RTL
# pairs flops by name and cannot follow merged or inverted ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design and constraints
read_rtl -top cfr_top {*}$sources
link_design cfr_top
read_sdc -read_dir /opt/signoff $sdc

# The scan flops swapped in after the floorplan cost each path about 0.18 ns
# at the slow corner, so synthesis aims 0.2 ns inside the setup budget.
set_clock_uncertainty -setup 0.45 [all_clocks]

# Mapping
synthesize -stages $out/stages
write_netlist $netlist

# Reports
report_design_area
report_cell_usage
report_estimate -path_count 4
report_checks -path_count 10
report_wns
report_tns
