# Limmat-DCS 1 GHz speed grade: sign-off limits of the same layout with the
# core clock at 1.0 GHz. Everything else is as in the implementation
# requirements; the differences are marked.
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
# Speed grade: the per-macro estimates of the requirements hold at 850 MHz;
# at the full-rate workload on a 1.0 GHz clock they scale with the access
# rate, by 1,176 / 1,000.
macro_mw = { fakeram_256x128 = 4.704, fakeregfile_128x64 = 2.94, fakeram7_256x32 = 1.764 }

# Clocks: core 1.0 GHz (speed grade), AHB-Lite fabric 400 MHz, JTAG 50 MHz,
# scan shift 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0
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
# Speed grade: the neighbours on the core clock run at 1.0 GHz too, so the
# core-clock budgets keep their share of the period at 850 MHz (450, 470 and
# 425 ps of 1,176 ps); the AHB-Lite, scan and TAP budgets are unchanged.
[[timing.port]]
name = ["init*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.383]
output_ns = [0.0, 0.383]

[[timing.port]]
name = ["egr_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dma_in*", "dma_out*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.361]
output_ns = [0.0, 0.361]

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

# Throughput, from the sustained workload run of the testbench, in cycles.
[[goal]]
figure = "bench_cycles_per_ingress"
max = 1.0

[[goal]]
figure = "bench_cycles_per_batch"
max = 17.0

# Outline, the same layout as at 850 MHz: a die of 178.146 um by 149.040 um
# around a core of 173.826 um by 144.720 um.
[[goal]]
figure = "die_area_um2"
min = 26550.0
max = 26551.5
