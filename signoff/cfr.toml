include = "signoff/cfr.limits.toml"
design = "design.json"

# clk_cfg is divided from the source of clk_core, with rising edges aligned at the pins
related_clocks = [["clk_cfg", "clk_core"]]

# The signed-off layout is the ECO's; -D layout=final judges the finished
# layout before the ECO
[vars]
layout = "eco"
# The power run's workload: full load for sign-off; -D power_run=test=workload
# gives the workload run's power on the same layout.
power_run = "test=full_load"

[files]
synth = "build/synth/cfr_top.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/$layout.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cfr_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/cfr_scan_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cfr_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/cfr_tap.sdc"]

# Macros

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan-out gates are added by the layout flow"

# Crossings

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["scan_shift", "scan_capture", "tap"]
reason = "in test mode the reset synchronisers are bypassed and the tester drives the clears of every flop directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "trst_n"]
reason = "each reset asserts at once and is released through the two-flop synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "the BIST start request is a level from a tck flop, synchronised into clk_core by u_bist_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.func_off", "u_mbist.refused"]
reason = "the BIST done, running and refused flags are synchronised into tck by u_bist_done_sync, u_bist_running_sync and u_bist_refused_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.macro_fail"]
to = ["u_tap.data_shift"]
reason = "the fail bits change only during a run, and the TAP captures them through a gate selected by the synchronised done flag (u_bist_done_sync), so they read zero until done is seen"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode"]
reason = "test_mode changes only through the SCAN_MODE instruction, while the tester holds the core clocks"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[2*]", "s_axil_wdata[3*]", "s_axil_wstrb[3]"]
reason = "no register is wider than 17 bits, so the upper data bits and their byte strobe are not stored"

# Power and drop

[power]
mode = "func"
# Both bands at full scale and every slot busy, over the run's steady window
workload = "$power_run"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
# The ten supply taps of the floorplan, five a rail on TopMetal1, as the grid
# stage writes them to supply_taps.toml; the floorplan check compares the two
sources.VDD = [["TopMetal1", 191.52, 1431.40], ["TopMetal1", 957.60, 1431.40], ["TopMetal1", 1723.68, 1431.40], ["TopMetal1", 603.29, 5.00], ["TopMetal1", 1407.67, 5.00]]
sources.VSS = [["TopMetal1", 574.56, 1431.40], ["TopMetal1", 1340.64, 1431.40], ["TopMetal1", 2106.72, 1431.40], ["TopMetal1", 201.10, 5.00], ["TopMetal1", 1005.48, 5.00]]

# Release 1.5 draws at most 90% of release 1.4's 116.95 mW at full load
[[goal]]
figure = "power_mw"
max = 105.2

# Faults

[[fault]]
patch = "tests/faults/gain_saturation_bit16.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skew_read_at_zero.patch"
fails = "bench:run/test=changes"

[[fault]]
patch = "tests/faults/split_hold_ignored.patch"
fails = "bench:run/test=split,then=split_hold"

[[fault]]
patch = "tests/faults/cap_limit_arm13.patch"
fails = "bench:run/test=directed"
