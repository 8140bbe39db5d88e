signoff-06: sign-off of the 1 GHz grade, on layout run pnr-15
=============================================================

``make signoff GRADE=1g SIGNOFF_ARGS=--record HANDOFF_RUN=pnr-15 HANDOFF_SIGNOFF_RUN=signoff-06`` ran in a fresh
clone of commit 55f3a29 with an empty build folder, under ``signoff/eremurus_txc_1g.toml`` and the locked limits
of the 1 GHz grade. It built the grade's synthesis and layout run pnr-15 in ``build/1g`` with 8 threads (the
settings of trial t6 in ``pnr-15-one-gigahertz.rst``), and the sign-off command took 25 minutes and ended with
SIGNOFF PASS. pnr-15's final DEF and GDS have the SHA-256 digests d1490834... and eb69adcb....

.. code-block:: text

   SIGNOFF PASS eremurus_txc_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_block_cycles=192 synth_cells=61633 die_area_um2=25924 core_area_um2=25219 cell_area_um2=13549
     wire_length_um=5.4282e+05 power_mw=80.153 period_ns=1 setup_slack_ns=0.047218 hold_slack_ns=0.00909
     timed_endpoints=1.838e+05 exceptions=18 excepted_endpoints=488 max_delays_ns=1
   XCHECK PASS
   scan-sim: PASS
   targets: 3 met, 0 missed
   shift-ir: PASS, worst 1.82%
   hold-cost: 2216 hold buffers (2203 inserted, 2160 delay cells), 171.3 um2 (1.26% of cell area), 0.235 mW of
     78.453 mW (0.30%)

The hand-off stopped at the test-mode power: its BIST activity window of 1300 ns outlasted the March C- pass at
1 GHz ("the window does not lie inside a BIST pass"). The window now counts 1000 core clock cycles from 85
cycles after the BIST start (commit 41188af). ``make handoff hold-cost GRADE=1g`` with that script, in the
same clone on the same layout, then built every view:

.. code-block:: text

   mode-power: window: dump to 3587.588 ns, BIST running throughout
   mode-power: bist: 309979 pins take the window's activity, 0 do not (100.0%)
   mode-power: bist: 77.37 mW, of which the memories 51.56 mW (activity of the final netlist over bist.vcd)
   mode-power: capture: 53.26 mW, of which the memories 30.00 mW (estimate with 20975 flops toggling at each edge
     of a 5000 ps period)

Figures of the report: setup +47.2 ps in func and bist at SS (+383 ps shift, +700 ps capture); hold +9.09 ps at
FF and +25.6 ps at SS in every mode; static drop 1.64% VDD and 1.62% VSS at 80.2 mW, both at the through-bus
stage-1 column at the west edge; clock slew 27.6 ps at TT, latency 0.423 ns, skew 32 ps, port skew 22.5 ps;
mutants 29 of 30 and 19 of 20; 72,927 placed cells, 65.2% utilization.

``signoff run signoff/eremurus_txc_1g.toml --release --out build/signoff/release1g`` then ran in the same clone on
the same layout and passed in 26 minutes, the record check against the rows of ``eremurus_txc_1g`` in
``runs/signoff.csv`` included:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS eremurus_txc_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
