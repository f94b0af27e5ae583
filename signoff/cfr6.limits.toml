# Actinolite-CFR: the specification's limits for the six-slot derivative cfr6.

kind = "block"
kit = "ihp-sg13g2"

# Planned size from the first synthesis at six slots (65,390 cells).
cells = 65500

[limits]
# 2% static drop per rail at 1.25 times full-load power is 1.6% at the full-load workload.
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks. The scan modes run every clock from the tester at 25 MHz.

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist", "tap"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "bist", "tap"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, against the mean clock arrival at the registers.

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads of every port, clocks included.
[[timing.port]]
name = ["*"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: one output sample per band every cycle.
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

# The outline joins these limits at the RTL freeze of cfr6: 52% starting
# utilisation after the scan swap, 1.6:1.
