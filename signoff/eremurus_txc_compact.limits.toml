# Eremurus-TXC sign-off limits, compact derivative in a 2:1 outline

kind = "block"
kit = "asap7"

# Ceiling: twice the 52,000 cells planned as placed
cells = 104000

[limits]
# 3% per rail at 1.25 times the workload power is 2.4% at the workload power,
# because static drop scales with current
ir_drop_pct = 2.4

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift: 800 MHz master on clk, four groups at 200 MHz staggered by 1.25 ns
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "shift_g*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Scan capture
[[timing.clock]]
name = "capture_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Input stream, north edge
[[timing.port]]
name = "in_t*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Output stream, south edge
[[timing.port]]
name = "out_t*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Register ring, south edge
[[timing.port]]
name = "ring_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Capture-bus stages, west and east edges
[[timing.port]]
name = "cap_in_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = "cap_out_*"
modes = ["func", "shift", "capture", "bist"]
output_ns = [0.0, 0.53]

# Scan chains, against their group's clock
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Macro power
# A macro counts at least 3 mW when active. At 850 MHz the typical Liberty gives each context table and output
# buffer about 4.6 mW from its two clock pins, so nothing is added to them. It gives each block buffer about
# 2.3 mW from its one clock pin, so 0.8 mW is added to each.
[power]
mode = "func"
macro_mw.fakeram7_128x64 = 0.8

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Four lanes finish a worst-case block every 192 cycles
[[goal]]
figure = "bench_block_cycles"
max = 192

# Outline of the next chip's slot: 216.000 x 108.000 um (2:1), 10% under the 850 MHz block's outline
[[goal]]
figure = "die_area_um2"
min = 23300
max = 23330

# Hold margin left in the block, since a chip's flat timing reads hold inside a block up to 6 ps worse
[[goal]]
figure = "hold_slack_ns"
min = 0.006
