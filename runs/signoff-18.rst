signoff-18 to signoff-21: release 1.4, the clock power recovery, with the record
================================================================================

Release 1.4 takes the registers of one enable behind one clock gate and rebuilds the ungated tree for its smaller
load (``runs/power-02-gate-merging.rst``). Its bases were built in ``build/`` with 8 threads, one after the other,
by ``make pnr-final`` and ``make pnr-final GRADE=1g`` (layout runs pnr-23 and pnr-24), and its ECOs by ``make
ECO=force_raw eco-force-raw`` and its 1 GHz twin (eco-06 and eco-07), from the RTL frozen at 6dfa507:

.. code-block:: text

   pnr-23  850 MHz base   DEF 6cf85fcb...  GDS 7ba51322...
   pnr-24  1 GHz base     DEF e3b35c1a...  GDS de3189eb...
   eco-06  850 MHz ECO    DEF 8a0ed01b...  GDS f41e53c0...
   eco-07  1 GHz ECO      DEF 841425a5...  GDS 170debeb...

``make signoff-base SIGNOFF_ARGS="--record -j 6"`` signed off each base (signoff-18 at 850 MHz, signoff-19 at
1 GHz, side by side), then ran the own checks, the hand-off, the hold cost and the clock power report on it, and
``make signoff-eco`` with the same arguments did the same for each ECO (signoff-20, signoff-21). ``--record``
wrote the rows of the four configurations in ``runs/signoff.csv``, so the record check had nothing to compare in
these runs. The release bars were not applied here; the clean-checkout runs signoff-24 to signoff-27 apply them.

pnr-23 and eco-06 are not shipped. The floorplan check, which these runs do not make, failed pnr-23's test enable
tree in a later clean-checkout build, and the 850 MHz rows were written again by signoff-22 and signoff-23 on pnr-25
and eco-08 (``runs/signoff-22.rst``). The 1 GHz rows of signoff-19 and signoff-21 stand. The 850 MHz figures below
are pnr-23's.

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eremurus_txc_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eremurus_txc_force_raw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eremurus_txc_1g_force_raw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power
-----

Logic and clock are the sign-off's ``power_mw`` less its ``macro_power_mw``, on the workload's activity at TT.
Release 1.3's figures are those of signoff-14 and signoff-16 on pnr-21 and pnr-22, the layouts that release 1.3
ships.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, 1.3
     - 850 MHz, 1.4
     - 1 GHz, 1.3
     - 1 GHz, 1.4
   * - logic and clock (target 22.0 and 26.2 mW)
     - 24.50 mW
     - 21.02 mW (-14.2%)
     - 29.09 mW
     - 24.87 mW (-14.5%)
   * - clock network, its share of logic and clock
     - 11.03 mW, 45%
     - 7.53 mW, 36%
     - 13.10 mW, 45%
     - 8.78 mW, 35%
   * - registers
     - 9.12 mW
     - 9.22 mW
     - 10.64 mW
     - 10.68 mW
   * - the rest of the logic
     - 4.36 mW
     - 4.28 mW
     - 5.35 mW
     - 5.41 mW
   * - functional clock gates, registers behind them
     - 2,606, 14,831
     - 1,370, 14,862
     - 2,606, 14,831
     - 1,370, 14,862
   * - ungated tree of ``clk``: buffers, power, load
     - 1,218, 9.01 mW, 12.39 pF
     - 923, 6.39 mW, 9.07 pF
     - 1,182, 10.68 mW, 12.36 pF
     - 975, 7.44 mW, 9.06 pF
   * - leaf buffers below the gates, power
     - 2,491, 0.77 mW
     - 1,599, 0.43 mW
     - 2,562, 0.96 mW
     - 1,579, 0.50 mW
   * - workload power, macros included
     - 68.63 mW
     - 65.15 mW
     - 80.58 mW
     - 76.35 mW

The clock network's parts come from ``make clock-power`` on each sign-off. In release 1.4, 1,250 of the 1,308
enables have one gate, 56 have two and two have more, where release 1.3 had 1,068 enables with one gate and 229
sharing 1,538. The ungated tree's load fell by 3.3 pF, of which the gate clock pins are 2.7 pF, and its wire by 2,100
um. The registers drew 1% more, because their clock edges are slower (38 ps at TT against 29 ps). The enable groups
without a gate that power-01 found worth one are still there (37 groups of 1,645 registers at 850 MHz, estimated at
2.1 mW), because synthesis gates the coders' valid bits and the other single-bit enables only when it prices power.

Timing and clock
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, 1.3
     - 850 MHz, 1.4
     - 1 GHz, 1.3
     - 1 GHz, 1.4
   * - setup at SS, func and bist (target +50 and +25 ps)
     - +192.5 ps
     - +201.1 ps
     - +44.9 ps
     - +26.3 ps
   * - setup at SS, shift and capture
     - +337, +681 ps
     - +305, +695 ps
     - +375, +695 ps
     - +340, +670 ps
   * - hold, worst over modes and corners (goal +6 ps)
     - +9.1 ps
     - +8.8 ps
     - +8.7 ps
     - +8.5 ps
   * - mean clock arrival at the registers, SS, TT, FF
     - 391, 278, 214 ps
     - 425, 294, 221 ps
     - 419, 296, 226 ps
     - 419, 292, 221 ps
   * - skew, and port register skew at SS, TT, FF
     - 33 ps; 15.8, 12.7, 11.6 ps
     - 27 ps; 13.7, 13.4, 12.8 ps
     - 36 ps; 15.9, 16.8, 17.1 ps
     - 31 ps; 17.1, 13.6, 13.5 ps
   * - largest clock slew at the registers, TT (limit 60 ps)
     - 29.0 ps
     - 37.9 ps
     - 27.3 ps
     - 42.0 ps

The 1 GHz grade's worst setup path runs from a through-bus input (``cap_in_data[488]``, 620 ps of input delay) to
its first stage. Hold repair pads these inputs at FF with delay cells until the path keeps the flow's setup margin
of 25 ps at SS, so the grade's setup slack sits at that margin. In release 1.3 the same inputs needed less padding
and kept +44.9 ps. The grade meets its +25 ps target by 1.3 ps; a larger setup margin in the flow would trade it
against the hold goal on the same inputs, and was not tried.

.. code-block:: text

   Endpoint: g_capture[488].u_stage1.q$_DFF_P_  (func, SS)
     0.6200    1.0720 v input external delay
     0.0614    1.1393 v input4685/Y (HB2xp67_ASAP7_75t_R)
     0.0833    1.2226 v hold7694/Y (HB3xp67_ASAP7_75t_R)
     0.0830    1.3056 v hold7695/Y (HB3xp67_ASAP7_75t_R)
               1.3320   data required time
               0.0263   slack (MET)

Own checks, hold cost and drops
-------------------------------

.. code-block:: text

   850 MHz base:  XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.54%
   1 GHz base:    XCHECK PASS; scan-sim: PASS; targets: 4 met, 0 missed; shift-ir: PASS, worst 1.59%
   hold-cost: 2137 hold buffers (2036 inserted, 2064 delay cells), 165.1 um2 (1.27% of cell area),
     0.219 mW of 63.546 mW (0.34%)                                                           (850 MHz base)
   hold-cost: 2107 hold buffers (2031 inserted, 2043 delay cells), 159.9 um2 (1.23% of cell area),
     0.290 mW of 74.650 mW (0.39%)                                                           (1 GHz base)

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, 1.3
     - 850 MHz, 1.4
     - 1 GHz, 1.3
     - 1 GHz, 1.4
   * - hold repair cells, area, power
     - 2,236, 170.9 um2, 0.215 mW
     - 2,137, 165.1 um2, 0.219 mW
     - 2,318, 175.3 um2, 0.252 mW
     - 2,107, 159.9 um2, 0.290 mW
   * - static IR drop at the workload power
     - 1.44%
     - 1.38%
     - 1.77%
     - 1.54%
   * - shift-window IR drop, worst group
     - 1.68%
     - 1.54%
     - 1.72%
     - 1.59%
   * - cells at synthesis, placed
     - 61,623, 74,189
     - 60,103, 71,275
     - 61,633, 74,258
     - 60,342, 71,714
   * - cell area, utilization
     - 13,664 um2, 65.6%
     - 12,999 um2, 63.0%
     - 13,701 um2, 65.8%
     - 13,016 um2, 63.0%

Hold repair stays in the data paths, and no buffer stands above a gate. It took 99 cells fewer at 850 MHz and 211
fewer at 1 GHz than in release 1.3, and at 1 GHz their power rose by 0.04 mW.

The ECO on the new bases
------------------------

The first run of the ECO stage on pnr-23 stopped in its plan: the 160 lane registers were covered as before, but no
single net of the base held the ``CTRL`` address decode that the read-back of ``CTRL[1]`` needs, because synthesis
of the patched RTL builds the register read mux anew.

.. code-block:: text

   eco-cones: 53 single-net rectifications found
   eco-cones: without the inverted bit, 1 registers stay uncovered, such as u_ring_crossing.answer_data[1]$_DFFE_PP_
   eco-cones: FAIL: no cover of the changed registers by single-net rectifications with spare gates

The planner now takes a select from the base's own cone nets too, and, where no single net serves, builds it from
two cone nets with one spare ``NAND2`` or ``NOR2``. The plans of both release 1.3 bases came out unchanged with it.
On the release 1.4 bases each ECO takes 16 spares, one more than in release 1.3, for the read-back.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz ECO (eco-06, signoff-20)
     - 1 GHz ECO (eco-07, signoff-21)
   * - spares used, nets routed again, cells added, removed or moved
     - 16, 39, 0
     - 16, 38, 0
   * - setup at SS, func and bist; hold
     - +203.3 ps; +8.8 ps
     - +25.8 ps; +8.5 ps
   * - logic and clock
     - 21.02 mW
     - 24.87 mW
   * - extra bench on the synthesized and final netlists
     - 14 of 14 runs pass
     - 14 of 14 runs pass
   * - own checks
     - XCHECK PASS, scan-sim PASS, targets 4 met, shift-ir 1.54%
     - XCHECK PASS, scan-sim PASS, targets 4 met, shift-ir 1.59%

The frozen check found no change to the base layers, pins, pin order or outline of either base, and the changed
masks are M1 to M7 and V1 to V6 in both grades. The 1 GHz ECO's worst setup path is the base's through-bus input
path above, 0.5 ps worse than on the base, so it keeps its +25 ps target by 0.8 ps.
