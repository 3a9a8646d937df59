# Bowline-WGC sign-off limits, from the specification's targets.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 33,000 placed cells; this is a ceiling at twice that.
cells = 66000

# The SRAM-backed core clock and the AXI4-Lite clock come from one source, divided by two,
# and rise together at the block pins.
related_clocks = [["clk", "s_axil_aclk"]]

[limits]
# 2% per rail at 1.25 times peak-load power is 1.6% at the peak-load power that the
# workload gives, because static drop is linear in current.
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# The peak-load workload: fine-pitch pattern, 512 runs per line, every lane and run buffer busy.
[power]
workload = "test=peak"

# Clocks. Corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets: external delay, [min, max]. The specific interfaces come first.
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name = ["dfx_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# Test pins, resets and every port in scan shift: 40% of their clock.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one line per 1,150 cycles in the sustained peak-load run.
[[goal]]
figure = "bench_line_cycles"
max = 1150

# Report latency with the output never back-pressured.
[[goal]]
figure = "bench_max_report_latency_cycles"
max = 2400

# Outline, fixed at RTL freeze: a 3:2 die of 2,524.92 x 1,683.28 um, on which the synthesized cells take
# 53% of the core left by the SRAMs and their halos.
[[goal]]
figure = "die_area_um2"
min = 4250100
max = 4250200

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4995
max = 1.5005
