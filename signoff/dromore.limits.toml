# Dromore-LBS flow-affinity task scheduler: limits from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times the load is 2.4% at the load itself, since static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# peak functional load: the second phase of the workload run
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeregfile_128x64 = 2.0

# core clock in functional and capture modes
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# four staggered copies of the 100 MHz shift clock
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# ingress streams, west
[[timing.port]]
name = "ing*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# completion and credit-return streams, north
[[timing.port]]
name = "cpl*"
modes = ["func", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# dispatch streams, east
[[timing.port]]
name = "dsp*"
modes = ["func", "capture"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# scan data ports, against the clock that times them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in shift mode is driven and strobed by the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_placements_per_cycle"
min = 1.5

[[goal]]
figure = "bench_idle_latency_cycles"
max = 14

# outline at 56% utilization with an aspect ratio of 1.0 to 1.3
# Standard cells with taps 15,021 um2 and macros 16,357 um2 need a core of
# 56,030 um2 at 56%; with the 2.16 um core margin on each side the die is
# about 58,020 um2 at an aspect ratio of 1.19, and 58,030 um2 at 1.0.
[[goal]]
figure = "die_area_um2"
max = 58100
