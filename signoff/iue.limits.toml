# Burgdorf-IUE sign-off limits

kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[timing]
max_fanout = 24

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.028]

# Scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Streams
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Control interface
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Interrupt
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 5.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput, normalized to eight lanes
[[goal]]
figure = "iteration_lane_cycles"
value = "bench_iteration_cycles * bench_lanes"
max = 1440000

# Outline fixed at RTL freeze: 307.962 x 192.240 um, 62% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 59203
