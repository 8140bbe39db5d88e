# Layout settings of the 1 GHz speed grade, ahead of the flow's defaults

# Setup repair, and hold repair where it takes setup slack, keep 25 ps of setup in hand. At 1 GHz the hold
# padding of the out_tready input otherwise went onto the shared trunk, ahead of the clock-gate enables, and
# left that input 4 to 12 ps of setup at sign-off; with the margin the padding moves to the branches that need
# it and the input keeps 75 ps (runs/pnr-15-one-gigahertz.rst).
export SETUP_MARGIN ?= 25
