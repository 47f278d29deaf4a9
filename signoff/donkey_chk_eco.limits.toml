# donkey-chk sign-off limits for a change made as an ECO on a released database, from the specification's targets

kind = "block"
kit = "asap7"

# planned cells
cells = 47000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# main clock, 1.0 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# fabric clock, 533 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# leading and trailing cores, abutted
[[timing.port]]
name = ["lead_*", "trail_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# L2 slice and recovery controller, across a channel
[[timing.port]]
name = ["l2_*", "fault"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# drivers and loads of the remaining ports: clocks, resets, test
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# outline fixed at RTL freeze from 52% starting utilization:
# die 68.256 x 323.460 um
[[goal]]
figure = "die_area_um2"
min = 22078.0
max = 22078.2

[[goal]]
figure = "bench_load_latency_max"
max = 6

[[goal]]
figure = "bench_store_latency_max"
max = 4

[[goal]]
figure = "bench_loads_per_cycle"
min = 2.0

[[goal]]
figure = "bench_branches_per_cycle"
min = 2.0

[[goal]]
figure = "bench_stores_per_cycle"
min = 2.0
