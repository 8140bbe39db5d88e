signoff-03: full sign-off from a fresh clone, on layout run pnr-12
===================================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=pnr-12 HANDOFF_SIGNOFF_RUN=signoff-03`` ran in a fresh clone of
commit f6a8aa2 (RTL of 6dfa507) with an empty build folder, as a new user would run it. It synthesized the RTL, took
the layout to the final views with 8 threads (layout run pnr-12), ran the whole sign-off command in all four modes at
SS, TT and FF, then the own checks and the hand-off views. It took 26 minutes of wall time on this machine and ended
with SIGNOFF PASS, every own check passing and every view built. ``make handoff`` run once more afterwards took 12 s
and rebuilt the IR maps and the model comparison, and ``make handoff-bad`` saw all six bad inputs fail.

pnr-12's final DEF and GDS have the same SHA-256 digests as those of pnr-11, built earlier in the working tree with
the same flow and thread count (DEF f8751446..., GDS 062f6ef6...).

.. code-block:: text

   PASS  slack        72 of 72 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 895 s
   PASS  power        4 of 4 items passed, 921 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  clocks       35 of 35 items passed, 1323 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_block_cycles=192 synth_cells=61623 die_area_um2=25924 core_area_um2=25219 cell_area_um2=13533
     wire_length_um=5.3957e+05 power_mw=68.714 period_ns=1.176 setup_slack_ns=0.1461 hold_slack_ns=0.008835
     timed_endpoints=1.838e+05 exceptions=18 excepted_endpoints=504 max_delays_ns=1.176
   SIGNOFF PASS eremurus_txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   drop/VDD : 2.0674 % (at most 2.4), 14.5 mV at g_capture[269].u_stage1.q$_DFF_P_ (3.24, 92.07)
   drop/VSS : 1.9849 % (at most 2.4), 13.9 mV at g_capture[220].u_stage1.q$_DFF_P_ (3.834, 89.1)
   all : 96.667 % (at least 85), 29 of 30 caught
   control : 95 % (at least 70), 19 of 20 caught

The own checks that followed:

.. code-block:: text

   XCHECK PASS
   scan-sim: PASS            16 chains of 1295 to 1357 flops, shifted along the hand-off chain file
   targets: 3 met, 0 missed  SLVT 1.0%, outline 1.499:1, stagger groups 5182 / 5183 / 5425 / 5185
   shift-ir: PASS, worst 2.41%

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-02 (pnr-10)
     - signoff-03 (pnr-12)
   * - verdict
     - SIGNOFF FAIL, 27 passed, ir failed
     - SIGNOFF PASS, 28 passed
   * - worst setup slack (func and bist, SS)
     - +0.200 ns
     - +0.146 ns
   * - worst hold slack (FF)
     - +0.009 ns
     - +0.0088 ns
   * - IR drop VDD, VSS
     - 4.22%, 3.92% (macros counted at Liberty plus 3 mW)
     - 2.07%, 1.98%
   * - workload power, of which macros
     - 96.7 mW, 72.5 mW
     - 68.7 mW, 44.1 mW
   * - worst shift window
     - 2.15%
     - 2.41% (group 1, VDD)
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - placed cells, cell area
     - 73,043, 13,530 um2
     - 73,220, 13,533 um2
   * - clock latency, skew, slew (TT)
     - 0.411 ns, 35 ps, 33.9 ps
     - 0.404 ns, 32 ps, 29.4 ps

What changed between the two: the locked limits count the macros as the requirements do, the macros are fed from
straps of their own and the lane macro columns stand under the VDD bump columns (`pnr-11-macro-feed`_), and the
``bist`` bench run plants stuck bits in the macro models.

The worst setup path now runs from ``out_tready`` to a clock gate's enable, 54 ps closer to the limit than
signoff-02's worst path, after the macro columns moved and the placement with them. The path of signoff-02 was not
compared. Hold at FF stayed at +8.8 ps.

The worst functional and shift-window drops now lie at the stage-1 column of the through-bus against the west edge,
inside the corridor, where the M6 straps are sparse and stop short of the edge so that the bus pins on M6 remain
reachable. Group 1's window rose from 2.15% to 2.41% there, within its 3%.

Two mutants survive, and no port or register access can tell them from the design: ``&lane_idle`` stuck at 1 in
``STATUS.IDLE`` differs only in one cycle after a core reset or a datapath clear, which no ring access reaches, and
the coder's ``d2.empty`` stuck at 0 matters only when a valid decision follows an empty slot of the same block, which
never happens. The bench's README gives the reasoning.

.. _pnr-11-macro-feed: pnr-11-macro-feed.rst
