# Eremurus-TXC sign-off, ECO force_raw of the compact derivative

# The grade's limits and bump feed points hold unchanged for the metal-only change
include = ["signoff/eremurus_txc_compact.limits.toml", "signoff/eremurus_txc_compact.sources.toml",
           "signoff/eremurus_txc.common.toml"]

# make writes the design file from the grade's, with the RTL of the patched copy (make synth ECO=force_raw)
design = "build/compact/eco/force_raw/design.json"

[files]
synth = "build/compact/eco/force_raw/synth/eremurus_txc.v"
def = "build/compact/eco/force_raw/layout/eremurus_txc.def"
gds = "build/compact/eco/force_raw/layout/eremurus_txc.gds"

# Modes, the main one first, each on the 850 MHz core clock (constraints/grade.sdc)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

# Memories, with the project's own models
[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

# Bench of FORCE_RAW, beside the locked bench
[[extra_bench]]
top = "tb_force_raw"
files = ["tb/tb_txc_pkg.sv", "tb/tb_stream_source.sv", "tb/tb_ring_master.sv", "tb/tb_capture_bus.sv",
         "eco/force_raw/tb_force_raw.sv"]
plusargs = ["+test=force_raw", "+test=clear", "+test=in_traffic", "+test=core_reset", "+test=ring_reset",
            "+test=hold_input", "+test=readback"]
timescale = "1ns/1ps"

# Metal-only change of the base layout
[frozen]
start = "build/compact/layout/eremurus_txc.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the change is made in the metal masks alone, from spare cells that the base layout already holds, so every cell of the base stays in its place, fill included, and the pins, their order and the outline stay as integrated"

# No cell added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Goals of release 1.4's 850 MHz grade, which the derivative carries: logic and clock at most 22.0 mW, and 50 ps of
# setup kept at the slow corner for a later metal-only ECO
[[goal]]
figure = "logic_and_clock_power_mw"
value = "power_mw - macro_power_mw"
max = 22.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.050
