include = "signoff/cfr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cfr_top.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
