# Eremurus-TXC sign-off

# The bump feed points are generated from the grid's layout by signoff/power_sources.py (make power-sources)
include = ["signoff/eremurus_txc.limits.toml", "signoff/eremurus_txc.sources.toml",
           "signoff/eremurus_txc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/eremurus_txc.v"
def = "build/layout/eremurus_txc.def"
gds = "build/layout/eremurus_txc.gds"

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


# Release 1.4 clock power: logic and clock at most 22.0 mW, 10% under release 1.3's 24.5 mW, with 50 ps of setup
# kept at the slow corner for a later metal-only ECO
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

# Bench of STATUS.IDLE while a block is partly received or its extra beats are dropped, beside the locked bench
[[extra_bench]]
top = "tb_status_idle"
files = ["tb/tb_txc_pkg.sv", "tb/tb_record_sink.sv", "tb/tb_ring_master.sv", "tb/tb_capture_bus.sv",
         "tests/status/tb_status_idle.sv"]
plusargs = ["+test=partial", "+test=dropping", "+test=bist_select"]
timescale = "1ns/1ps"

# IDLE taken as true whenever no beat is at the pins, which only the bench above sees. The coverage check ends with
# an error, not a failing item, at a failing run of an extra bench, so the simulator runs that bench on its own here.
[[fault]]
patch = "tests/status/idle_without_input_beat.patch"
command = "make sim SIM_BENCHES=tb_status_idle"
says = "failed: tb_status_idle:test=partial, tb_status_idle:test=dropping, tb_status_idle:test=bist_select"
