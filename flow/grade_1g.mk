# Synthesis and layout settings of the 1 GHz speed grade, ahead of the flow's defaults

# Setup repair, and hold repair where it takes setup slack, keep 25 ps of setup in hand. At 1 GHz the hold
# padding of the out_tready input otherwise went onto the shared trunk, ahead of the clock-gate enables, and
# left that input 4 to 12 ps of setup at sign-off; with the margin the padding moves to the branches that need
# it and the input keeps 75 ps (runs/pnr-15-one-gigahertz.rst).
export SETUP_MARGIN ?= 25

# Clock power settings of release 1.4, or those of release 1.3 with CLOCK_POWER_RELEASE=1.3
# The same measures as at 850 MHz (flow/grade_850.mk): gates of up to 64 registers, and an ungated tree that aims
# at 55 ps of slew at the slow corner with BUFx2 and BUFx3 among its cells.
CLOCK_POWER_RELEASE ?= 1.4
ifeq ($(CLOCK_POWER_RELEASE),1.4)
export SYNTH_GATE_MAX_BITS ?= 64
export SYNTH_GATE_MIN_BITS ?= 2
export CTS_MAX_SLEW ?= 55
export CTS_BUFFERS ?= BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R \
    BUFx16f_ASAP7_75t_R
# The placer's buffers on the gates' test enables stay within the floorplan check's bound here (SCAN_ENABLE_KEEP_TREE
# of the 850 MHz grade is not needed), so this grade keeps the layout of its first release 1.4 build.
else ifneq ($(CLOCK_POWER_RELEASE),1.3)
$(error CLOCK_POWER_RELEASE=$(CLOCK_POWER_RELEASE) is not a release's clock power setting: use 1.4 or 1.3)
endif

# Clock tree of release 1.4
# The designed distribution left the 1 GHz grade +18.4 ps of setup at SS in func against its +25 ps goal, at the
# capture stage's inputs, whose registers join a distant clone and carry its whole latency's OCV, so this grade keeps
# the tree builder's tree and release 1.4's layouts (runs/pnr-32-designed-clock.rst). CLOCK_TREE=designed builds the
# designed distribution with the clones' target latency below, 15 ps above its slowest clone's first build
# (417.7 ps).
export CLOCK_TREE ?= builder
export CLOCK_TARGET_LATENCY ?= 433
