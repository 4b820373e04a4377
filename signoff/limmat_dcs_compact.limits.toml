# Limmat-DCS compact outline: sign-off limits of the same design in a smaller
# outline at 850 MHz. Everything else is as in the implementation
# requirements; the difference is marked.
# Times are in ns, as signoff reads them; the SDC itself is in ps.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 standard-cell instances; the ceiling is twice that.
cells = 96000

[limits]
# Static drop is linear in current: 3% at 1.25 times the sustained
# full-rate workload is 2.4% at the workload itself.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power from the bumps.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Per-macro estimates at the sustained full-rate workload.
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.5, fakeram7_256x32 = 1.5 }

# Clocks: core 850 MHz, AHB-Lite fabric 400 MHz, JTAG 50 MHz, scan shift 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface, outside the block, from the mean clock arrival.
[[timing.port]]
name = ["init*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["egr_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["dma_in*", "dma_out*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n", "scan_*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput, from the sustained workload run of the testbench.
[[goal]]
figure = "bench_cycles_per_ingress"
max = 1.0

[[goal]]
figure = "bench_cycles_per_batch"
max = 17.0

# Outline: a rectangle 1.2:1 wide whose core the first placement fills to at
# least 65% by the specification's count (synthesized cells, scan twins, port
# buffers, tap cells and macros), with the same margins: a die of at most
# 21,800 um2, about 18% below the outline of the implementation requirements.
[[goal]]
figure = "die_area_um2"
max = 21800.0
