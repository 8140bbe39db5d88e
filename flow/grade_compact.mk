# Layout settings of the compact derivative, ahead of the flow's defaults

# Designed clock distribution: the clones' target latency at the slow corner, at the clock stage, 15 ps above the
# slowest clone's first build (392.4 ps), and the flow's 17 ps of hold at the scan and ring inputs and its order of
# hold rounds, with which the derivative closed, all ahead of the 850 MHz grade's
export CLOCK_TARGET_LATENCY ?= 408
export ECO_PORT_HOLD_MARGIN ?= 17
ECO_MODES ?= shift capture func bist

# The derivative is the 850 MHz grade, with its synthesis and clock power settings, laid out again in the next
# chip's slot
include flow/grade_850.mk

# Floorplan
# The slot is 216 x 108 um, 4,000 sites by 400 rows. With the release's core margins the netlist starts at 59%
# of the 213.84 x 105.84 um core. The lane band keeps 51.84 um under the corridor and the front-end band, too
# little for a lane's macros in a column, so they stand side by side at the south edge, in slices of 48 um that
# leave 21.84 um free in the middle for the packer, the ring node and the BIST controller.
export DIE_WIDTH ?= 216.0
export DIE_HEIGHT ?= 108.0
export CORE_UTILIZATION ?= 59
export CORE_ASPECT ?= 2.0
export LANE_MACROS ?= row
export LANE_SLICE_WIDTH ?= 48
export SOUTH_PINS ?= free
export BAND_DENSITY_MAX ?= 70
