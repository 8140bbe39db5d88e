signoff-24 to signoff-27: release 1.4 from a clean checkout with the release bars
==================================================================================

Release 1.4 was built and signed off in a fresh clone of its commit 42f187f, with an empty build folder, on a quiet
machine. ``make pnr-final`` and ``make pnr-final GRADE=1g`` built the bases (layout runs pnr-26 and pnr-27), one
after the other with 8 threads, and ``make ECO=force_raw eco-force-raw`` and its 1 GHz twin built the ECOs (eco-09
and eco-10), which ran the scan shift simulation of both changed layouts. The four layouts came out with the digests
of pnr-25, pnr-24, eco-08 and eco-07, whose rows the record holds:

.. code-block:: text

   pnr-26  850 MHz base   DEF 3137d6a4...  GDS e677fda5...
   pnr-27  1 GHz base     DEF e3b35c1a...  GDS de3189eb...
   eco-09  850 MHz ECO    DEF 54d41ae0...  GDS fd304ec6...
   eco-10  1 GHz ECO      DEF 841425a5...  GDS 170debeb...

The same checkout then built both bases with ``CLOCK_POWER_RELEASE=1.3``, each in a build folder of its own, and
they came out with release 1.3's digests (850 MHz DEF c3a8d813 and GDS ea3c3a9e, 1 GHz DEF 5563aa8c and GDS
3e815882, those of pnr-19 and pnr-20).

``make signoff SIGNOFF_ARGS="--release -j 6"`` then ran for each grade, the two side by side. Each signed off the
base (signoff-24 at 850 MHz, signoff-26 at 1 GHz), ran the own checks, the floorplan check, the hand-off, the hold
cost and the clock power report on it, then ran the ECO's stage checks, signed off the ECO configuration
(signoff-25, signoff-27) and ran the own checks and the hand-off on the changed layout. Each sign-off took 53 to 60
minutes beside the other, and the two grades' runs together two hours and three minutes.

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_force_raw: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_1g_force_raw: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of the release bars passed, the record check against ``runs/signoff.csv`` and the goals of release 1.4
included (logic and clock, setup in func and bist at SS). The sign-off figures below equal those of signoff-22,
signoff-23, signoff-19 and signoff-21, which wrote the rows, to the digits given. The own checks passed on all four
layouts, and the floorplan check on both bases:

.. code-block:: text

   850 MHz base:  XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.60%
                  floorplan: 17 passed, 0 failed (scan enable tree: 960 buffers, largest fanout 24)
   1 GHz base:    XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.59%
                  floorplan: 17 passed, 0 failed (scan enable tree: 919 buffers, largest fanout 24)
   850 MHz ECO:   XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.60%
                  force-raw-bench: PASS, 14 runs
   1 GHz ECO:     XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.59%
                  force-raw-bench: PASS, 14 runs
   hold-cost: 2086 hold buffers (2018 inserted, 2008 delay cells), 155.2 um2 (1.19% of cell area),
     0.199 mW of 63.937 mW (0.31%)                                                           (850 MHz base)
   hold-cost: 2107 hold buffers (2031 inserted, 2043 delay cells), 159.9 um2 (1.23% of cell area),
     0.290 mW of 74.650 mW (0.39%)                                                           (1 GHz base)

The hand-off views were built and checked for all four layouts. The spare lists give 0 spares in use for the bases
and 16 for the ECOs.

Figures
-------

From the sign-off reports of this run (``report.json`` of each configuration) and the hand-off's power of the test
modes:

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz base (signoff-24)
     - 850 MHz ECO (signoff-25)
     - 1 GHz base (signoff-26)
     - 1 GHz ECO (signoff-27)
   * - logic and clock on the workload, TT (goal 22.0 and 26.2 mW)
     - 21.41 mW
     - 21.41 mW
     - 24.87 mW
     - 24.87 mW
   * - block power on the workload, of it the macros
     - 65.54, 44.13 mW
     - 65.54, 44.13 mW
     - 76.35, 51.48 mW
     - 76.35, 51.48 mW
   * - setup at SS, func and bist (goal +50 and +25 ps)
     - +156.0 ps
     - +63.9 ps
     - +26.3 ps
     - +25.8 ps
   * - setup at SS, shift and capture
     - +271.0, +673.2 ps
     - +271.0, +672.8 ps
     - +340.1, +670.0 ps
     - +340.1, +671.3 ps
   * - hold, worst at FF (goal +6 ps); at SS
     - +8.9 ps; +22.1 ps
     - +8.9 ps; +22.2 ps
     - +8.5 ps; +21.6 ps
     - +8.5 ps; +20.9 ps
   * - clock slew at TT; mean clock arrival at SS, TT, FF
     - 37.9 ps; 457, 320, 242 ps
     - the same
     - 42.0 ps; 419, 292, 221 ps
     - the same
   * - port skew of the core clock, worst
     - 22.0 ps
     - 22.1 ps
     - 17.1 ps
     - 17.1 ps
   * - static IR drop at the workload, VDD and VSS
     - 1.39%, 1.26%
     - 1.39%, 1.26%
     - 1.54%, 1.46%
     - 1.54%, 1.46%
   * - memory BIST power, of it the macros
     - 63.62, 44.19 mW
     - 63.62, 44.19 mW
     - 74.20, 51.56 mW
     - 74.21, 51.56 mW
   * - scan capture power at 200 MHz, estimate
     - 52.56 mW
     - 52.56 mW
     - 52.69 mW
     - 52.68 mW
   * - cells at synthesis; placed
     - 60,103; 71,817
     - 61,731; 71,817
     - 60,342; 71,714
     - 62,007; 71,714
   * - DRC violations; router violations
     - 0; 0
     - 0; 0
     - 0; 0
     - 0; 0

Before and after
----------------

Release 1.3 against release 1.4, each on the base that its release ships, from the clean-checkout runs with the
release bars: signoff-14 and signoff-16 (pnr-21 and pnr-22) against signoff-24 and signoff-26 (pnr-26 and pnr-27).
The clock network by part comes from ``make clock-power`` on each sign-off; for release 1.3 it was run on
signoff-14 and signoff-16 (``runs/signoff-18.rst``). Port register skew is the largest over modes and clocks at
each corner, read from the sign-off's clocks check.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, 1.3
     - 850 MHz, 1.4
     - 1 GHz, 1.3
     - 1 GHz, 1.4
   * - logic and clock (target 22.0 and 26.2 mW)
     - 24.50 mW
     - 21.41 mW (-12.6%)
     - 29.09 mW
     - 24.87 mW (-14.5%)
   * - clock network, its share of logic and clock
     - 11.03 mW, 45%
     - 7.91 mW, 37%
     - 13.10 mW, 45%
     - 8.78 mW, 35%
   * - registers; the rest of the logic
     - 9.12; 4.36 mW
     - 9.22; 4.29 mW
     - 10.64; 5.35 mW
     - 10.68; 5.41 mW
   * - functional clock gates, registers behind them
     - 2,606, 14,831
     - 1,370, 14,862
     - 2,606, 14,831
     - 1,370, 14,862
   * - ungated tree of ``clk``: buffers, power, load
     - 1,218, 9.01 mW, 12.39 pF
     - 1,443, 6.77 mW, 9.35 pF
     - 1,182, 10.68 mW, 12.36 pF
     - 975, 7.44 mW, 9.06 pF
   * - leaf buffers below the gates, power
     - 2,491, 0.77 mW
     - 1,602, 0.43 mW
     - 2,562, 0.96 mW
     - 1,579, 0.50 mW
   * - workload power, macros included
     - 68.63 mW
     - 65.54 mW
     - 80.58 mW
     - 76.35 mW
   * - mean clock arrival at the registers, SS, TT, FF
     - 391, 278, 214 ps
     - 457, 320, 242 ps
     - 419, 296, 226 ps
     - 419, 292, 221 ps
   * - register skew; port register skew at SS, TT, FF
     - 33 ps; 16.3, 12.8, 11.6 ps
     - 37 ps; 22.0, 14.2, 10.7 ps
     - 36 ps; 15.9, 16.8, 17.1 ps
     - 31 ps; 17.1, 17.1, 17.0 ps
   * - largest clock slew at the registers, TT (limit 60 ps)
     - 29.0 ps
     - 37.9 ps
     - 27.3 ps
     - 42.0 ps
   * - setup at SS: func and bist (target +50 and +25 ps); shift; capture
     - +192.5; +337; +681 ps
     - +156.0; +271; +673 ps
     - +44.9; +375; +695 ps
     - +26.3; +340; +670 ps
   * - hold, worst over modes and corners (goal +6 ps)
     - +9.1 ps
     - +8.9 ps
     - +8.7 ps
     - +8.5 ps
   * - hold repair cells, area, power
     - 2,236, 170.9 um2, 0.215 mW
     - 2,086, 155.2 um2, 0.199 mW
     - 2,318, 175.3 um2, 0.252 mW
     - 2,107, 159.9 um2, 0.290 mW
   * - static IR drop at the workload power; shift-window drop, worst group
     - 1.44%; 1.68%
     - 1.39%; 1.60%
     - 1.77%; 1.72%
     - 1.54%; 1.59%
   * - cells at synthesis, placed
     - 61,623, 74,189
     - 60,103, 71,817
     - 61,633, 74,258
     - 60,342, 71,714
   * - cell area, routed utilization
     - 13,664 um2, 65.6%
     - 13,030 um2, 63.1%
     - 13,701 um2, 65.8%
     - 13,016 um2, 63.1%

At 850 MHz the ungated tree has more buffers than in release 1.3 but draws 2.2 mW less: 450 ``BUFx2`` and 491
``BUFx3`` among its 1,443, on a load 3.0 pF smaller. It has 520 more buffers than the first 850 MHz build of the
same settings (pnr-23: 923, 6.39 mW), which ``runs/signoff-22.rst`` traces to the tree builder's clustering.

The 1 GHz grade keeps 1.3 ps (base) and 0.8 ps (ECO) of setup over its goal, as in signoff-19 and signoff-21.

Not run here: the bad inputs of the own checks, which were seen to fail in the working checkout in earlier runs
(``runs/README.rst`` names the records), and the equivalence check of the placed netlists, which CI runs. The
floorplan check's bound on the test enable tree was seen to fail on pnr-23 (``runs/signoff-22.rst``).
