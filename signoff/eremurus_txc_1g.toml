# Eremurus-TXC sign-off, 1 GHz speed grade

# The bump feed points are generated from the grid's layout by signoff/power_sources.py (make power-sources GRADE=1g)
include = ["signoff/eremurus_txc_1g.limits.toml", "signoff/eremurus_txc_1g.sources.toml"]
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

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan, which rewires scan_in and scan_out; functional mode holds scan_en and test_mode low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each released into its domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "the scan modes have no reset bypass: in capture the pins still reach only their synchronizers, and shift takes nothing from them"

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.request", "u_ring_crossing.acknowledge", "u_clock_reset.u_core_reset.rst", "u_clock_reset.u_ring_reset.rst"]
reason = "the four-phase request and acknowledge, and each domain's reset as the other domain sees it, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.request_write", "u_ring_crossing.request_addr", "u_ring_crossing.request_wdata", "u_ring_crossing.answer_error", "u_ring_crossing.answer_data"]
reason = "the request and the answer are held while they cross, and are taken only once the synchronized request or acknowledge is seen"

# Coverage exclusions: branches that no input can reach
[[coverage.exclude]]
module = "txc_bit_writer"
text = ["if (word_index == 4'd15) begin"]
reason = "a block has at most 768 decisions, and their renormalization shifts add up to at most 1011 over every sequence of probability states with the worst range at each decision, so the coded string (the shifts plus 9 bits of flush) has at most 1020 bits and never completes word 15"

[[coverage.exclude]]
module = "txc_context_former"
text = ["end else if (block_last) begin"]
reason = "the former goes inactive only on its last position or with zero levels and keeps row, column, step and levels until the next start, so block_last is high whenever the former is inactive and the implicit else is never taken"

[[coverage.exclude]]
module = "txc_packer"
text = ["mode <= lane_issue_end ? MODE_OPEN : MODE_LANE;"]
reason = "a lane record has a header and at least one palette word, so its first word is never its last and the record never ends in the cycle it opens"

[[coverage.exclude]]
module = "txc_ring_crossing"
text = ["if (core_ack) begin"]
reason = "the core registers acknowledge a request in the cycle it is issued (core_ack is core_req), so the issue state never waits"
