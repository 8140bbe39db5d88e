signoff-10 and signoff-11: the release 1.2 bases with the release bars
======================================================================

Both grades' bases were built and signed off in one fresh clone of commit 0bdb51a with an empty build folder, on a
quiet machine: ``make pnr-final`` (layout run pnr-19, 850 MHz) and then ``make pnr-final GRADE=1g`` (pnr-20), each
with 8 threads, followed by ``make signoff-base SIGNOFF_ARGS="--release -j 6"`` for each grade, the two side by side.
The commit holds the spare stage, the 2 um corridor setback in both grades and the ring inputs' hold padding of
signoff-09. Each sign-off took about 45 minutes beside the other. Both gave SIGNOFF PASS with the release bars, the
record check included, and every own check, the hand-off views with the spare list, and the hold cost passed in the
same make.

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   spares: 960 spare cells, 129.5 um2, 0 in use, stand as the spare stage made them     (both grades)
   850 MHz: XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.68%
   1 GHz:   XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.72%
   850 MHz hold-cost: 2236 hold buffers (2162 inserted, 2175 delay cells), 170.9 um2 (1.25% of cell area),
     0.215 mW of 67.031 mW (0.32%)
   1 GHz hold-cost: 2318 hold buffers (2191 inserted, 2223 delay cells), 175.3 um2 (1.28% of cell area),
     0.252 mW of 78.877 mW (0.32%)

The record check compared each run with the rows of ``runs/signoff.csv`` at that commit: those of signoff-08 for
the 850 MHz grade (pnr-17, which differs from pnr-19 only by the ring inputs' padding) and those of signoff-06 for
the 1 GHz grade (release 1.1). Every figure lay within its 2% (hold +9.1 ps against the recorded +7.8 ps at 850 MHz).
Final digests (SHA-256): pnr-19 DEF c3a8d813..., GDS ea3c3a9e...; pnr-20 DEF 5563aa8c..., GDS 3e815882.... Earlier
builds of the same commit's flow in another folder gave the same digests.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, 1.1 (signoff-07)
     - 850 MHz, 1.2 (signoff-10)
     - 1 GHz, 1.1 (signoff-06)
     - 1 GHz, 1.2 (signoff-11)
   * - spare cells
     - none
     - 960, 129.5 um2
     - none
     - 960, 129.5 um2
   * - placed cells, cell area
     - 73,220, 13,533 um2
     - 74,189, 13,664 um2
     - 72,927, 13,549 um2
     - 74,258, 13,701 um2
   * - setup at SS, func and bist
     - +146 ps
     - +192 ps
     - +47.2 ps
     - +44.9 ps
   * - hold at FF, worst mode
     - +8.8 ps
     - +9.1 ps
     - +9.1 ps
     - +8.7 ps
   * - static IR drop, VDD and VSS
     - 2.07%, 1.98%
     - 1.44%, 1.25%
     - 1.64%, 1.62%
     - 1.63%, 1.77%
   * - workload power
     - 68.7 mW
     - 68.6 mW
     - 80.2 mW
     - 80.6 mW
   * - shift-window IR drop
     - 2.41%
     - 1.68%
     - 1.82%
     - 1.72%
   * - memory BIST power
     - 66.36 mW
     - 66.27 mW
     - 77.37 mW
     - 77.83 mW
   * - hold repair cells, area, power
     - 2,302, 173.0 um2, 0.25 mW
     - 2,236, 170.9 um2, 0.22 mW
     - 2,216, 171.3 um2, 0.24 mW
     - 2,318, 175.3 um2, 0.25 mW

The 850 MHz grade's drop falls from 2.07% to 1.44% with the 2 um setback that it now shares with the 1 GHz grade.
At 1 GHz the worst VSS point moved from the stage-1 column to a macro clock buffer (``macro_clock_buffer_7`` at
158.7, 61.0 um), at 1.77%. The spares cost 0.95% of the cell area and no measurable power. The 1 GHz grade's setup
is 2.3 ps lower than in release 1.1, on the same through-bus input path.
