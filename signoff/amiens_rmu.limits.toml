# Amiens-RMU sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power at full load, for static IR drop
[power]
macro_mw = { fakeram_256x64 = 3.5, fakeregfile_128x64 = 3.0 }

# Clocks: divided and forwarded register clocks first, then the core clock
[[timing.clock]]
name = ["axil_clk", "axil_aclk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axil_clk", "axil_aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports: functional budgets by interface
[[timing.port]]
name = ["l2_rd_*", "l2_wr_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["hbm_*", "link_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ce_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Scan ports: 40% of the period outside the block, in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput on hits to different banks, and hit latency without contention,
# from the workload run's FIGURE lines
[[goal]]
figure = "bench_requests_per_cycle"
min = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline: a 4:1 strip, long edges north and south
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 3.98
max = 4.02

# Outline fixed at RTL freeze: 53% starting utilization of the frozen
# netlist gives a die of 354.186 x 88.560 um (31,366.7 um2)
[[goal]]
figure = "die_area_um2"
min = 31210.0
max = 31525.0
