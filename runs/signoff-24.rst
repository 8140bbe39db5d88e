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

The 1 GHz grade keeps 1.3 ps (base) and 0.8 ps (ECO) of setup over its goal, as in signoff-19 and signoff-21.

Not run here: the bad inputs of the own checks, which were seen to fail in the working checkout in earlier runs
(``runs/README.rst`` names the records), and the equivalence check of the placed netlists, which CI runs. The
floorplan check's bound on the test enable tree was seen to fail on pnr-23 (``runs/signoff-22.rst``).
