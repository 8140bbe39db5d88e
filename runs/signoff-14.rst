signoff-14 to signoff-17: release 1.3 from a clean checkout with the release bars
==================================================================================

Release 1.3 was built and signed off in a fresh clone of its commit a46615d, with an empty build folder, on a
quiet machine. ``make pnr-final`` and ``make pnr-final GRADE=1g`` built the bases (layout runs pnr-21 and pnr-22),
one after the other with 8 threads, and ``make ECO=force_raw eco-force-raw`` and its 1 GHz twin built the ECOs
(eco-04 and eco-05), which ran the scan shift simulation of both changed layouts. The four layouts came out with
the digests of pnr-19, pnr-20, eco-02 and eco-03:

.. code-block:: text

   pnr-21  850 MHz base   DEF c3a8d813...  GDS ea3c3a9e...
   pnr-22  1 GHz base     DEF 5563aa8c...  GDS 3e815882...
   eco-04  850 MHz ECO    DEF 247dea3c...  GDS ab23376e...
   eco-05  1 GHz ECO      DEF 50676a34...  GDS ff994a09...

``make signoff SIGNOFF_ARGS="--release -j 6"`` then ran for each grade, the two side by side. Each signed off the
base (signoff-14 at 850 MHz, signoff-16 at 1 GHz), ran the own checks, the hand-off and the hold cost on it, then
ran the ECO's stage checks, signed off the ECO configuration (signoff-15, signoff-17) and ran the own checks and
the hand-off on the changed layout. Each base sign-off took about 50 minutes beside the other, and each ECO
sign-off about 40.

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_force_raw: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_1g_force_raw: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of the release bars passed, the record check against ``runs/signoff.csv`` included, whose rows of the
ECO configurations are those of signoff-12 and signoff-13 and were met exactly (setup +192.5 and +46.3 ps, hold
+9.1 and +8.7 ps). The ECO configurations pass 30 checks against the bases' 29, because the frozen check applies
to them. The own checks passed on all four layouts:

.. code-block:: text

   850 MHz base:  XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.68%
   1 GHz base:    XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.72%
   850 MHz ECO:   XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.68%
   1 GHz ECO:     XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.72%
   hold-cost: 2236 hold buffers (2162 inserted, 2175 delay cells), 170.9 um2 (1.25% of cell area),
     0.215 mW of 67.031 mW (0.32%)                                                           (850 MHz base)
   hold-cost: 2318 hold buffers (2191 inserted, 2223 delay cells), 175.3 um2 (1.28% of cell area),
     0.252 mW of 78.877 mW (0.32%)                                                           (1 GHz base)

The hand-off views were built and checked for all four layouts. The spare lists give 0 spares in use for the
bases and 15 for the ECOs.

The record check compared the bases with rows written on pnr-17 (850 MHz) and pnr-15 (1 GHz). The widest gaps were
the 1 GHz grade's cell area (13,701 against 13,549 um2, 1.1%, within 271) and wire length (549,370 against
542,820 um, 1.2%), both from the spare cells, and the 850 MHz hold slack (+9.14 against +7.78 ps, within 23.5 ps).

Bad inputs
----------

In the working checkout, on the same layouts, each check of the ECO was given a bad input and failed it:

.. code-block:: text

   make ECO=force_raw eco-force-raw-bad           eco-cones: FAIL: the netlists differ (unpatched base netlist)
                                                  mask-compare: 1 layers differ (M3) (a shape added on M3)
   make GRADE=1g ECO=force_raw eco-force-raw-bad  eco-cones: FAIL: the netlists differ
   make ECO=force_raw eco-patch-bad               eco: FAIL: .../fuzz.patch does not apply exactly
   make ECO=force_raw handoff-spares-bad          handoff: FAIL: the layout holds 959 spares, the flow made 960
   make ci-grade-bad                              ci-grade: FAIL: build/pnr is not build/1g/pnr

The scan shift simulation, which the ECO stage now runs, failed on the first eco-03 (``runs/signoff-12.rst``).
