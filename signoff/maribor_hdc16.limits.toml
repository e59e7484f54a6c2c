# maribor_hdc16.limits.toml: the specification's limits for maribor_hdc16, the derivative with four taps per order

kind  = "block"
kit   = "asap7"
cells = 106000                  # ceiling: twice the planned 53,000 instances at four taps per order

[limits]
ir_drop_pct = 2.0               # static drop per rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

# Power is judged on the sustained window of the bench's workload run
[power]
mode     = "func"
corner   = "TT"
workload = "test=workload"
from_ns  = 20000
to_ns    = 30000

[power.macro_mw]
fakeram7_64x28     = 2.0
fakeregfile_128x64 = 4.0

# Clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = ["dp_clk*"]
modes          = ["func", "capture", "capture_adp"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name           = ["adp_clk*"]
modes          = ["func", "capture", "capture_adp"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name           = ["hclk*"]
modes          = ["func", "capture", "capture_adp"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["shift", "capture", "capture_adp"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# West edge: ADC samples, the ADC back end abuts
[[timing.port]]
name     = ["adc_*"]
modes    = ["func", "capture", "capture_adp"]
input_ns = [0.0, 0.38]

# East edge: corrected samples to the down-converter
[[timing.port]]
name      = ["cor_*"]
modes     = ["func", "capture", "capture_adp"]
output_ns = [0.0, 0.43]

# North edge: AHB-Lite on hclk
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 1.375]
output_ns = [0.0, 1.25]

# South edge: scan and test pins, and every port timed on scan_clk in the test modes
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture", "capture_adp"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*", "test_*"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput, latency and adaptation rate from the bench
[[goal]]
figure = "bench_samples_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 14

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

[[goal]]
figure = "bench_max_row_cycles"
max    = 300
