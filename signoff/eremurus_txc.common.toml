# Eremurus-TXC sign-off, settings of every configuration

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
