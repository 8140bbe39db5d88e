signoff-04 and the release bars: sign-off from a fresh clone on a new machine, on layout run pnr-13
===================================================================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=pnr-13 HANDOFF_SIGNOFF_RUN=signoff-04`` ran in a fresh clone of
commit a2e9e38 (the flow of f6a8aa2, RTL of 6dfa507; the commit between them changes documents only) with an empty
build folder, on a machine that had been replaced since signoff-03 and held none of its results. The tools' versions
were those that ``tools/README.rst`` lists, and the sign-off command was version 1.6d. The run synthesized the RTL,
took the layout to the final views with 8 threads (layout run pnr-13), ran the whole sign-off command in all four
modes at SS, TT and FF, then the own checks and the hand-off views. It took 30 minutes of wall time and ended with
SIGNOFF PASS, every own check passing and every view built.

pnr-13's final DEF and GDS have the same SHA-256 digests as those of pnr-11 and pnr-12 (DEF f8751446..., GDS
062f6ef6...), and ``--record`` wrote the same 14 figures into ``runs/signoff.csv`` as signoff-03 did, so every figure
of signoff-03 stands for signoff-04 too.

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_block_cycles=192 synth_cells=61623 die_area_um2=25924 core_area_um2=25219 cell_area_um2=13533
     wire_length_um=5.3957e+05 power_mw=68.714 period_ns=1.176 setup_slack_ns=0.1461 hold_slack_ns=0.008835
     timed_endpoints=1.838e+05 exceptions=18 excepted_endpoints=504 max_delays_ns=1.176
   XCHECK PASS
   scan-sim: PASS            16 chains of 1295 to 1357 flops, shifted along the hand-off chain file
   targets: 3 met, 0 missed  SLVT 1.0% (748 of 73220), outline 1.499:1, stagger groups 5182 / 5183 / 5425 / 5185
   shift-ir: PASS, worst 2.41%

Release bars
------------

``signoff run signoff/eremurus_txc.toml --release --out build/signoff/release`` then ran in the same clone on the
same layout, with the recorded figures in place. It took 26 minutes and passed every check, the record check
included, which compares each measured figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        72 of 72 items passed      PASS  lvs           7 of 7 items passed
   PASS  sdc          39 of 39 items passed      PASS  coverage      7 of 7 items passed
   PASS  clocks       35 of 35 items passed      PASS  structure     6 of 6 items passed
   PASS  constrained  33 of 33 items passed      PASS  rtl           6 of 6 items passed
   PASS  electrical   25 of 25 items passed      PASS  routing       6 of 6 items passed
   PASS  gatesim      24 of 24 items passed      PASS  equiv         6 of 6 items passed
   PASS  corners      17 of 17 items passed      PASS  power         4 of 4 items passed
   PASS  record       16 of 16 items passed      PASS  placement     4 of 4 items passed
   PASS  bench        16 of 16 items passed      PASS  parasitics    3 of 3 items passed
   PASS  macros       15 of 15 items passed      PASS  goals         3 of 3 items passed
   PASS  design       14 of 14 items passed      PASS  exceptions    3 of 3 items passed
   PASS  crossings    10 of 10 items passed      PASS  drc           3 of 3 items passed
   PASS  ir            2 of 2 items passed       PASS  mutants       2 of 2 items passed
   PASS  lock          2 of 2 items passed
   drop/VDD : 2.0674 % (at most 2.4), 14.5 mV at g_capture[269].u_stage1.q$_DFF_P_ (3.24, 92.07)
   drop/VSS : 1.9849 % (at most 2.4), 13.9 mV at g_capture[220].u_stage1.q$_DFF_P_ (3.834, 89.1)
   all : 96.667 % (at least 85), 29 of 30 caught
   control : 95 % (at least 70), 19 of 20 caught
   SIGNOFF PASS eremurus_txc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's notes say what it left out or estimated: the DRC deck ran on 56 of the die's 280 windows, drawn by
seed, and left unjudged the 55,927 markers that lie in 13 rules that stock blocks break too; the three macro types
are black boxes taken as their LEF pins in DRC, since the kit has no layout of them; their power, and so the IR
drop, is what their typical Liberty and the locked macro figure state; power activity comes from a run without cell
delays, so glitch power is left out. The two survivors of the mutant check are the ones that signoff-03 left, which
the bench's README explains.
