signoff-08: the 850 MHz base of release 1.2, on layout run pnr-17
=================================================================

``make signoff-base SIGNOFF_ARGS=--record HANDOFF_RUN=pnr-17 HANDOFF_SIGNOFF_RUN=signoff-08`` ran in a fresh clone
of commit 798279c with an empty build folder, under ``signoff/eremurus_txc.toml``. The commit holds the spare stage
(960 spare cells in 60 clusters), the 2 um setback of the corridor's M6 straps in both grades, and the floorplan
check's new corridor rule. The RTL is that of 6dfa507. Layout run pnr-17 is this run's flow, from synthesis to the
final views with 8 threads. The sign-off took 26 minutes and ended with SIGNOFF PASS, and every own check passed and
every hand-off view was built, the spare list included.

A first attempt in the same clone asked for ``--release --record`` together. The command refused it before any
check ran (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), and
the hand-off then stopped for want of a report, as it should. The release bars are run on their own.

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   drop/VDD 1.4434 % (at most 2.4), 10.1 mV at g_capture[243].u_stage1.q$_DFF_P_ (3.267, 90.45)
   drop/VSS 1.2543 % (at most 2.4), 8.78 mV at g_capture[237].u_stage1.q$_DFF_P_ (3.618, 90.18)
   hold_slack_ns 0.007784 (at least 0.006)
   spares: 960 spare cells, 129.5 um2, stand as the spare stage made them
   scan-sim: outside the chains 2 flops against 2, and 120 unused spare flops
   scan-sim: PASS
   targets: 4 met, 0 missed
   shift-ir: PASS, worst 1.68%
   mode-power: bist: 66.27 mW, of which the memories 44.19 mW (activity of the final netlist over bist.vcd)
   hold-cost: 2272 hold buffers (2128 inserted, 2211 delay cells), 173.1 um2 (1.27% of cell area), 0.215 mW of
     67.031 mW (0.32%)

pnr-17's final DEF and GDS have the SHA-256 digests 6af3b44f... and b183cc6f.... The layout of the ECO run eco-02,
built from commit 9b4838e, whose flow differs only in the spare check's report, has the same digests.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-07, pnr-16)
     - release 1.2 base (signoff-08, pnr-17)
   * - spare cells
     - none
     - 960 in 60 clusters, 129.5 um2 (0.95% of the cell area)
   * - placed cells, cell area
     - 73,220, 13,533 um2
     - 74,155, 13,662 um2
   * - setup slack at SS, func and bist
     - +0.146 ns
     - +0.192 ns
   * - hold slack at FF (worst mode)
     - +8.8 ps
     - +7.8 ps (capture; func and bist +9.3 ps, shift +9.1 ps)
   * - static IR drop at the workload power
     - 2.07% VDD, 1.98% VSS at 68.7 mW
     - 1.44% VDD, 1.25% VSS at 68.6 mW
   * - shift-window IR drop
     - 2.41%
     - 1.68%
   * - memory BIST power
     - 66.36 mW
     - 66.27 mW
   * - hold repair
     - 2,302 cells, 173.0 um2, 0.248 mW
     - 2,272 cells, 173.1 um2, 0.215 mW

The drop falls because the corridor's M6 straps now run to 2 um from the core's edges, as in the 1 GHz grade, so
that the stage-1 column at the west edge, where the worst point still lies, draws its current through M6. The
spares add 0.95% of cell area and, with their inputs tied and their flops' clocks tied low, no measurable power.
Hold at FF is 1 ps lower than in release 1.1, at a capture-mode end, and 1.8 ps over the goal.

pnr-17 is not the release 1.2 base. The 1 GHz grade's sign-off at the same commit missed the hold goal at a ring
input (signoff-09), and the ring inputs' padding that fixed it is in both grades' flow, so the 850 MHz base was laid
out again as pnr-19 and signed off with the release bars in signoff-10. The rows that this run recorded in
``runs/signoff.csv`` stayed, since pnr-19's figures lie within 2% of them.
