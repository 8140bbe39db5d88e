# Synthesis and layout settings of the 850 MHz speed grade, ahead of the flow's defaults

# Clock power settings of release 1.4, or those of release 1.3 with CLOCK_POWER_RELEASE=1.3
# Synthesis puts up to 64 registers of one enable behind one gate, where release 1.3 split them over gates of
# three to six, and the tree builder hangs buffers below a gate as its load needs. The ungated tree aims at a
# slew of 55 ps at the slow corner (38 ps at the typical one in sign-off, against the 60 ps limit) and may use BUFx2
# and BUFx3, so that it needs fewer and smaller buffers (runs/power-02-gate-merging.rst).
CLOCK_POWER_RELEASE ?= 1.4
ifeq ($(CLOCK_POWER_RELEASE),1.4)
export SYNTH_GATE_MAX_BITS ?= 64
export SYNTH_GATE_MIN_BITS ?= 2
export CTS_MAX_SLEW ?= 55
export CTS_BUFFERS ?= BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R \
    BUFx16f_ASAP7_75t_R
# With one gate per enable the placer's buffers on the gates' test enables drove up to 62 of them, over the floorplan
# check's bound of 48, so the stitching takes them off and builds the whole scan enable tree itself.
export SCAN_ENABLE_KEEP_TREE ?= 1
else ifneq ($(CLOCK_POWER_RELEASE),1.3)
$(error CLOCK_POWER_RELEASE=$(CLOCK_POWER_RELEASE) is not a release's clock power setting: use 1.4 or 1.3)
endif

# Designed clock distribution: the scan and ring inputs are padded to 30 ps of hold in the flow's rounds, not 17 ps
# The sign-off times each input's hold from the register nearest the mean clock arrival, and on the first routed
# 850 MHz layout of the designed distribution it took one that left scan_in[5] 1.8 ps of hold at FF in capture,
# where the flow's rounds had seen more than 17 ps (runs/pnr-32-designed-clock.rst).
export ECO_PORT_HOLD_MARGIN ?= $(if $(filter designed,$(CLOCK_TREE)),30,17)
# With 30 ps the same end still fell to -0.3 ps in the flow's own timing, after the rounds of func and bist had
# repaired slew on its net, which those modes do not time for hold, so the rounds of shift and capture come last.
ECO_MODES ?= $(if $(filter designed,$(CLOCK_TREE)),func bist shift capture,shift capture func bist)

# Designed clock distribution: the clones' target latency at the slow corner, at the clock stage, 15 ps above the
# slowest clone's first build (424.9 ps)
export CLOCK_TARGET_LATENCY ?= 440
