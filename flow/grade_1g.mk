# Layout settings of the 1 GHz speed grade, ahead of the flow's defaults

# Setup repair, and hold repair where it takes setup slack, keep 25 ps of setup in hand. At 1 GHz the hold
# padding of the out_tready input otherwise went onto the shared trunk, ahead of the clock-gate enables, and
# left that input 4 to 12 ps of setup at sign-off; with the margin the padding moves to the branches that need
# it and the input keeps 75 ps (runs/pnr-15-one-gigahertz.rst).
export SETUP_MARGIN ?= 25

# The M6 straps over the through-bus corridor run to 2 um from the core's west and east edges, in place of 16 um,
# so that the stage columns there draw their current through M6 and not only through M5. The pins keep their
# access on M6 within those 2 um and the 1.08 um core margin. At the 1 GHz workload power the worst drop falls
# from 2.32% to 1.60% (same record).
export PDN_M6_CORRIDOR_SETBACK ?= 2
