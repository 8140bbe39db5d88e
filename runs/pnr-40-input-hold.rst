pnr-40 to pnr-42: new base layers with the input-hold repair
==============================================================

Release 1.7 repairs the input stage, which took one more beat after a block boundary made by a framing error while a
hold was pending. The fix is one term of the ``in_tready`` register's next state in ``txc_input_stage`` (commit
1938e47), so every layout to integrate was built again from synthesis: pnr-40 (850 MHz) and pnr-41 (derivative) with
the designed clock distribution, and pnr-42 (1 GHz) with the tree builder's tree, each with the ECO ``force_raw``
made again in metal (eco-20, eco-21, eco-22). The flow, floorplans and settings are those of release 1.6.

Fault and repair
----------------

The pin registers show a beat one cycle after ``in_tready`` took it. The stage lowered ``in_tready`` ahead of time
only for beat 127. A boundary made by an early ``in_tlast``, or by the ``in_tlast`` that ends the beats dropped after
a missing one, was seen one cycle late, and the beat in the next cycle was taken. Under ``HOLD_INPUT`` that beat
started the next block, which was then received whole. Under the hold for equal coordinates one beat of the next block
entered the skid.

While a hold is pending, ``in_tready`` now also falls in the cycle after each cycle in which a beat that can end a
block may have been taken: every dropped beat under either hold, and every beat of a block in progress under
``HOLD_INPUT``. Those beats are taken at most every other cycle, and blocks without a pending hold keep 128 cycles a
block (``bench_block_cycles`` 192 in every run below).

The testbench's ``framing`` run adds the ``HOLD_INPUT`` cases with early and missing ``in_tlast`` and the
equal-coordinate case with dropped beats. The sign-off's bench check on the RTL before the repair (the input stage of
commit cf66013 under the new testbench) failed that run with nine errors and passed the other fifteen:

.. code-block:: text

   ERROR framing holds: block 5 with in_tlast on beat 63: block 6 taken from cycle 4471, after HOLD_INPUT was
         answered in cycle 4425
   ERROR framing holds: block 6 without in_tlast on beat 127, 5 beats dropped: block 7 taken from cycle 5279, after
         HOLD_INPUT was answered in cycle 5164
   ERROR framing holds: block 3 (x 2241, y 1633) sent twice: block 4 taken from cycle 8943 while the second copy
         waited for the older record

With the repair the bench check passed all 16 runs at 850 MHz and at 1 GHz, and the mutant and coverage checks
passed with the same two surviving mutants as before.

Synthesis
---------

Synthesis of the repaired RTL gave 60,936 cells against 60,113 before (+1.4%) and the same 20,977 registers. The
counts differ across the whole list of cell types, and the estimate of worst setup before repair moved from -190 to
-74 ps, so the mapping changed well beyond the one added term. The change was not measured module by module. The
derivative's netlist is the 850 MHz grade's.

Layouts
-------

Each layout ran with ``make pnr-final`` and the ECO stage (``make ECO=force_raw eco-force-raw-final``), with
``GRADE=compact`` and ``GRADE=1g`` for the other two, in ``build/`` with 8 threads, side by side. The floorplan check
passed its 18 rules on each base. Routing left no DRC violation in any of the six.

.. code-block:: text

   pnr-40  850 MHz base        DEF 11755285...  GDS 752f5083...
   eco-20  850 MHz ECO         DEF 590dc094...  GDS 63e7ad3f...
   pnr-41  derivative base     DEF 148c299d...  GDS 4297feb4...
   eco-21  derivative ECO      DEF c60c6b8e...  GDS 47f971c1...
   pnr-42  1 GHz base          DEF dd24117f...  GDS 83201b73...
   eco-22  1 GHz ECO           DEF 28828668...  GDS 0a0b79e7...

A fresh clone of commit 1dc7542, with an empty build folder and no home folder set, rebuilt the six layouts one
after another with the same commands and 8 threads in 26 minutes (1,574 s), and every DEF and GDS came out with the
digests above. No sign-off ran in that clone.

The sign-off figures of each base against the layout that it replaces, from the release-bar runs named in the
section below (pnr-35 and pnr-36 from signoff-35 and signoff-36, pnr-24 from signoff-26):

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, pnr-35 / pnr-40
     - derivative, pnr-36 / pnr-41
     - 1 GHz, pnr-24 / pnr-42
   * - setup at SS in func and bist
     - +106.2 / +182.6 ps
     - +206.1 / +212.6 ps
     - +26.3 / +32.2 ps
   * - hold, worst mode and corner
     - +7.6 / +7.8 ps
     - +7.2 / +8.9 ps
     - +8.5 / +7.8 ps
   * - logic and clock power at TT
     - 20.13 / 20.48 mW
     - 20.61 / 20.59 mW
     - 24.87 / 24.79 mW
   * - clock network (``make clock-power``)
     - 6.64 / 6.79 mW
     - 6.82 / 6.62 mW
     - 8.78 / 8.88 mW
   * - mean clock arrival at SS
     - 382 / 386 ps
     - 359 / 355 ps
     - 419 / 401 ps
   * - register skew over all clones at the clock stage
     - 82 / 72.4 ps
     - 68 / 78.0 ps
     - one tree
   * - clock slew at the registers at TT
     - 55.3 / 57.9 ps
     - 48.9 / 55.5 ps
     - 42.0 / 38.7 ps
   * - static IR drop, VDD and VSS
     - 1.41, 1.33 / 1.38, 1.25%
     - 1.06, 1.20 / 1.09, 1.20%
     - 1.54, 1.46 / 1.68, 1.47%
   * - worst shift window
     - 1.62 / 1.80%
     - 1.64 / 1.63%
     - 1.59 / 1.66%
   * - hold repair cells
     - 2,196 / 2,458
     - 2,111 / 2,095
     - 2,107 / 2,025
   * - placed cells, utilization
     - 70,063, 61.9% / 71,035, 62.2%
     - 69,750, 68.9% / 70,577, 69.1%
     - 71,714, 63.1% / 71,431, 63.1%
   * - wire length
     - 544,634 / 555,533 um
     - 517,678 / 521,654 um
     - 557,123 / 540,983 um

The 850 MHz grade's clock network draws 0.15 mW (2.3%) more than release 1.6's. That was read from the totals of
``make clock-power`` and not traced part by part. It stays under the tree builder's 7.91 mW, the bar that the
designed distribution was held to. Clock slew at TT rose to 57.9 ps against the 60 ps limit.

Sign-off
--------

Every run below was made in the checkout that built the layouts, with ``-j 6`` for the full runs, two or three side
by side. signoff-54 ran in a second working tree of that checkout at commit 1dc7542 on the same build folder, so that
its row could be written while signoff-55 and signoff-56 ran from a clean tree, and the row was then committed on the
main branch. The full runs with ``--release`` are those of ``make signoff-base`` and ``make ECO=force_raw signoff``
with ``SIGNOFF_ARGS="--release -j 6"``, which also ran the own checks, the floorplan check, the hand-off views, the
hold cost and the clock power report.

.. list-table::
   :header-rows: 1

   * - run
     - configuration and layout
     - checks
     - verdict
   * - signoff-41
     - 850 MHz base, pnr-40
     - all, ``--release``
     - FAIL: record alone (setup +182.6 ps against +106.2, wire length +2.0%)
   * - signoff-42
     - 850 MHz ECO, eco-20
     - all, ``--release``
     - stopped in its timing audits, once signoff-41 showed that its record would fail as well
   * - signoff-43
     - derivative base, pnr-41
     - all, ``--release``
     - FAIL: record alone (456 excepted endpoints against 452)
   * - signoff-44, signoff-45
     - 850 MHz base and ECO
     - bench, size, placement, routing, power and slack, ``--record``
     - PARTIAL, rows renewed (commit 0b85ea0)
   * - signoff-46
     - 850 MHz base, pnr-40
     - all, ``--release``
     - SIGNOFF PASS, 29 passed
   * - signoff-47
     - 1 GHz base, pnr-42
     - bench, size, placement, routing, power and slack, ``--record``
     - PARTIAL, rows renewed (commit b919748)
   * - signoff-48
     - 850 MHz ECO, eco-20
     - all, ``--release``
     - SIGNOFF PASS, 30 passed
   * - signoff-49
     - derivative base
     - exceptions, ``--record``
     - PARTIAL, row renewed (commit c731c37)
   * - signoff-50, signoff-51
     - 1 GHz ECO and derivative ECO
     - bench, size, placement, routing, power, slack and exceptions, ``--record``
     - PARTIAL, rows renewed (commits ab7c09e and 821bc1e)
   * - signoff-52
     - 1 GHz base, pnr-42
     - all, ``--release``
     - FAIL: record alone (456 excepted endpoints against 460)
   * - signoff-53
     - derivative base, pnr-41
     - all, ``--release``
     - SIGNOFF PASS, 29 passed
   * - signoff-54
     - 1 GHz base
     - exceptions, ``--record``
     - PARTIAL, row renewed (commit 2e11172)
   * - signoff-55
     - derivative ECO, eco-21
     - all, ``--release``
     - SIGNOFF PASS, 30 passed
   * - signoff-56
     - 1 GHz ECO, eco-22
     - all, ``--release``
     - SIGNOFF PASS, 30 passed
   * - signoff-57
     - 1 GHz base, pnr-42
     - all, ``--release``
     - SIGNOFF PASS, 29 passed

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_force_raw: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_compact_force_raw: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_1g_force_raw: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 456, recorded as 460 (within 0.02)
   SIGNOFF FAIL eremurus_txc_1g (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
   levels, faults

Two quick runs before them, ``--only slack,clocks,electrical`` on pnr-40 (stopped after slack and electrical
passed) and ``--only slack`` on pnr-42 (+32.2 ps against the +25 ps goal), judged the layouts before the full runs
and are not numbered, as is a release-bar run of the derivative's ECO that was stopped unfinished before
signoff-55. On every run that finished, the own checks, the floorplan check (18 rules), the hand-off views, the scan
shift simulation and the four-state reset check passed. The ECO's stage checks passed 70 items on each of eco-20,
eco-21 and eco-22.

The record check compares the count of excepted endpoints exactly, and that count moved with the layout in the
derivative (452 to 456) and at 1 GHz (460 to 456), while it stayed at 460 at 850 MHz. The record runs took the
exceptions check only where a release run had shown the change. In an ``--only`` run the exceptions check runs its
timing audits one mode after another: about 80 minutes for the derivative's base and 171 minutes for the 1 GHz base
(signoff-54), beside two full runs.

Not done
--------

- The layouts were signed off in the checkout that built them. The fresh clone that reproduced their digests ran no
  sign-off.
- The register skew over all clones stays open (72.4 and 78.0 ps against 40 ps).
