# Eremurus-TXC sign-off, 1 GHz speed grade

# The bump feed points are generated from the grid's layout by signoff/power_sources.py (make power-sources GRADE=1g)
include = ["signoff/eremurus_txc_1g.limits.toml", "signoff/eremurus_txc_1g.sources.toml",
           "signoff/eremurus_txc.common.toml"]
design = "design_1g.json"

[files]
synth = "build/1g/synth/eremurus_txc.v"
def = "build/1g/layout/eremurus_txc.def"
gds = "build/1g/layout/eremurus_txc.gds"

# Modes, the main one first, each on the 1 GHz core clock (constraints/grade.sdc)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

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


# Release 1.4 clock power: logic and clock at most 26.2 mW, 10% under release 1.3's 29.1 mW, with 25 ps of setup
# kept at the slow corner for a later metal-only ECO
[[goal]]
figure = "logic_and_clock_power_mw"
value = "power_mw - macro_power_mw"
max = 26.2

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.025
