signoff-30 and signoff-31: release 1.5 from a clean checkout with the release bars
===================================================================================

Release 1.5 was built and signed off in a fresh clone of its commit 17e87d8, with an empty build folder, on a quiet
machine. ``make pnr-final`` and the ECO stage ``make ECO=force_raw eco-force-raw`` built the compact derivative
(``GRADE=compact``, layout runs pnr-29 and eco-12), then the 850 MHz grade (pnr-30 and eco-13) and the 1 GHz grade
(``GRADE=1g``, pnr-31 and eco-14), one after the other with 8 threads; each ECO stage ran the scan shift simulation
of its changed layout. The six layouts took 16 minutes from synthesis and came out with the recorded digests:

.. code-block:: text

   pnr-29  compact derivative base   DEF 74258c09...  GDS 139e1638...   as pnr-28
   eco-12  compact derivative ECO    DEF 5dd37b45...  GDS 09155a2e...   as eco-11
   pnr-30  850 MHz base              DEF 3137d6a4...  GDS e677fda5...   as pnr-25 (release 1.4)
   eco-13  850 MHz ECO               DEF 54d41ae0...  GDS fd304ec6...   as eco-08 (release 1.4)
   pnr-31  1 GHz base                DEF e3b35c1a...  GDS de3189eb...   as pnr-24 (release 1.4)
   eco-14  1 GHz ECO                 DEF 841425a5...  GDS 170debeb...   as eco-07 (release 1.4)

The derivative's synthesized netlist is byte for byte the 850 MHz grade's (``cmp`` of the two in the clone), and so
is the netlist that synthesis makes from the ECO's patched RTL in both.

An earlier start of this run, in another clone of the same commit, built pnr-29 and eco-12 with the same digests and
was cut off, with every run of the machine, before the 850 MHz ECO. The run recorded here started again from an empty
build folder on a new machine.

The extra bench of the ECO
--------------------------

``make ECO=force_raw eco-force-raw-bench`` and its 1 GHz twin ran side by side on the synthesized and final netlists
of eco-13 and eco-14, from the five start states (unknown, three random starts, all ones). The derivative's runs
are among the stage checks of its ECO sign-off.

.. code-block:: text

   850 MHz ECO (eco-13):   force-raw-bench: 70 passed, 0 failed   (0.8 to 13.9 s a run, 380 s in all)
   1 GHz ECO (eco-14):     force-raw-bench: 70 passed, 0 failed   (1.1 to 13.9 s a run, 377 s in all)
   derivative ECO (eco-12): force-raw-bench: 70 passed, 0 failed   (0.7 to 11.1 s a run, 339 s in all)

Sign-off
--------

``make signoff-base GRADE=compact SIGNOFF_ARGS="--release -j 6"`` and ``make signoff-eco GRADE=compact ECO=force_raw
SIGNOFF_ARGS="--release -j 6"`` then ran side by side. The first signed off the base and ran the own checks, the
floorplan check, the hand-off, the hold cost and the clock power report on it; the second ran the ECO's stage checks
(cones, timing through the spares, the comparison of the final netlist with the patched RTL's, the changed masks,
the scan shift simulation and the extra bench), signed off the ECO configuration and ran the own checks and the
hand-off on the changed layout. Both gave SIGNOFF PASS with the release bars, after 47 and 44 minutes of checks, but
with the lock check not applicable: the sign-off command compares the project's lock with the locked limits' master
copy, which it looks for in a fixed place beside the checkout, and the new machine's clone had none there.

With the master copy in place, ``signoff run`` ran again on both configurations, side by side with ``--release -j 6``,
on the same layouts and with the own checks' outputs left as they were. These are signoff-30 and signoff-31, which
took 54 and 51 minutes beside each other:

.. code-block:: text

   SIGNOFF PASS eremurus_txc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_compact_force_raw: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of the release bars passed, the record check against ``runs/signoff.csv`` and the goals of release 1.4
included (logic and clock, setup in func and bist at SS). The figures equal those of signoff-28 and signoff-29,
which wrote the rows, to the digits given, and those of the first pair. The own checks passed on both layouts, and
the floorplan check on the base:

.. code-block:: text

   base:  XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.56%
          floorplan: 18 passed, 0 failed (bands: lanes 63.0%, corridor 66.3%, front end 66.3%, bound 70%;
          scan enable tree: 918 buffers, largest fanout 24)
   ECO:   XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.56%
          eco-cones: 0 added, 0 removed, 0 changed (final netlist against the patched RTL's, two draws)
          mask-compare: 13 layers differ (M1 to M7, V1 to V6); force-raw-bench: PASS, 70 runs
   hold-cost: 2156 hold buffers (2106 inserted, 2116 delay cells), 167.5 um2 (1.29% of cell area),
     0.214 mW of 63.934 mW (0.34%)

The hand-off views were built and checked for both layouts. The spare lists give 0 of 912 spares in use for the
base and 16 for the ECO.

Figures
-------

From the sign-off reports (``report.json`` of each configuration) and the hand-off's power of the test modes, with
the 850 MHz base of release 1.4 (signoff-24 on pnr-26) beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - derivative base (signoff-30)
     - derivative ECO (signoff-31)
     - 850 MHz base, release 1.4 (signoff-24)
   * - die; core; routed utilization
     - 216 x 108 um; 213.84 x 105.84 um; 70.2%
     - the same
     - 197.15 x 131.49 um; 63.1%
   * - logic and clock on the workload, TT (goal 22.0 mW)
     - 21.41 mW
     - 21.41 mW
     - 21.41 mW
   * - block power on the workload, of it the macros
     - 65.53, 44.13 mW
     - 65.54, 44.13 mW
     - 65.54, 44.13 mW
   * - clock network; registers; the rest of the logic
     - 7.66; 9.12; 4.62 mW
     - 7.67; 9.13; 4.62 mW
     - 7.91; 9.22; 4.29 mW
   * - setup at SS, func and bist (goal +50 ps)
     - +162.5 ps
     - +95.0 ps
     - +156.0 ps
   * - setup at SS, shift and capture
     - +282.2, +658.6 ps
     - +263.1, +658.1 ps
     - +271.0, +673.2 ps
   * - hold, worst at FF (goal +6 ps); at SS
     - +9.0 ps; +24.1 ps
     - +9.0 ps; +24.1 ps
     - +8.9 ps; +22.1 ps
   * - clock slew at TT; mean clock arrival at SS, TT, FF
     - 36.4 ps; 449, 317, 242 ps
     - the same
     - 37.9 ps; 457, 320, 242 ps
   * - register skew; port skew of the core clock, worst
     - 35 ps; 13.9 ps
     - 35 ps; 13.9 ps
     - 37 ps; 22.0 ps
   * - static IR drop at the workload, worst rail; shift-window drop, worst group
     - 1.19%; 1.56%
     - 1.19%; 1.56%
     - 1.39%; 1.60%
   * - memory BIST power, of it the macros
     - 63.67, 44.19 mW
     - 63.67, 44.19 mW
     - 63.62, 44.19 mW
   * - scan capture power at 200 MHz, estimate
     - 52.41 mW
     - 52.41 mW
     - 52.56 mW
   * - cells at synthesis; placed; cell area
     - 60,103; 71,637; 12,999 um2
     - 61,731; 71,637; 12,999 um2
     - 60,103; 71,817; 13,030 um2
   * - wire length
     - 524,601 um
     - 525,011 um
     - 551,752 um
   * - DRC violations; router violations
     - 0; 0
     - 0; 0
     - 0; 0

The derivative draws the same logic and clock power as the product's 850 MHz base in 10% less die area: its clock
network draws 0.25 mW less and the rest of the logic 0.33 mW more, as in pnr-28, whose record compares the two
layouts (``runs/pnr-28-compact-derivative.rst``). Its ECO loses 67.5 ps of setup to the path from the ring
crossing's ``core_addr[4]`` through the read-back XOR2 of spare cluster 56 to ``answer_data[1]``, which
``runs/eco-09-worst-path.rst`` names with its stages.

Not run here: the bad inputs of the own checks and of the floorplan check, which were seen to fail in the working
checkout (``runs/pnr-28-compact-derivative.rst`` and ``runs/README.rst`` name the records), and the equivalence
check of the placed netlist, which CI runs. The release 1.4 layouts pnr-30, eco-13, pnr-31 and eco-14 were rebuilt
for their digests and benches only, and not signed off again here: signoff-24 to signoff-27 judged the same files.
