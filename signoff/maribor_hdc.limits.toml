# maribor_hdc.limits.toml: the specification's limits for maribor_hdc

kind  = "block"
kit   = "asap7"
cells = 106000                  # ceiling: twice the planned 53,000 instances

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

# Outline at RTL freeze: 168.48 x 112.32 um, 1.5:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 18924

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

# Power recovery after release 1.0 (79.45 mW in all, 27.27 mW of standard cells)
[[goal]]
figure = "power_mw"
max    = 71.5

[[goal]]
figure = "standard_cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 23.2
