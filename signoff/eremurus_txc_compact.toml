# Eremurus-TXC sign-off, compact derivative in the next chip's 216 x 108 um slot

# The bump feed points are generated from the grid's layout by signoff/power_sources.py (make power-sources)
include = ["signoff/eremurus_txc_compact.limits.toml", "signoff/eremurus_txc_compact.sources.toml",
           "signoff/eremurus_txc.common.toml"]
design = "design.json"

[files]
synth = "build/compact/synth/eremurus_txc.v"
def = "build/compact/layout/eremurus_txc.def"
gds = "build/compact/layout/eremurus_txc.gds"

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
