signoff-05: sign-off of the release commit, on layout run pnr-14
================================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=pnr-14 HANDOFF_SIGNOFF_RUN=signoff-05`` ran in a fresh clone of
commit d016582 with an empty build folder. Since signoff-04 the hand-off has gained the power of the test modes
(``make handoff-power``); the RTL, constraints and layout scripts are those of f6a8aa2. The run took 31 minutes of
wall time and ended with SIGNOFF PASS, every own check passing and every hand-off view built, the test-mode power
included. pnr-14's final DEF and GDS have the same SHA-256 digests as those of pnr-11 to pnr-13 (DEF
f8751446..., GDS 062f6ef6...), and ``--record`` wrote the same figures into ``runs/signoff.csv`` as signoff-03 and
signoff-04.

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_block_cycles=192 synth_cells=61623 die_area_um2=25924 core_area_um2=25219 cell_area_um2=13533
     wire_length_um=5.3957e+05 power_mw=68.714 period_ns=1.176 setup_slack_ns=0.1461 hold_slack_ns=0.008835
     timed_endpoints=1.838e+05 exceptions=18 excepted_endpoints=504 max_delays_ns=1.176
   XCHECK PASS
   scan-sim: PASS
   targets: 3 met, 0 missed
   shift-ir: PASS, worst 2.41%
   mode-power: bist: 310880 pins take the window's activity, 0 do not (100.0%)
   mode-power: bist: 66.33 mW, of which the memories 44.19 mW (activity of the final netlist over bist.vcd)
   mode-power: capture: 53.42 mW, of which the memories 30.00 mW (estimate with 20975 flops toggling at each edge
     of a 5000 ps period)

``signoff run signoff/eremurus_txc.toml --release --out build/signoff/release`` then ran in the same clone on the
same layout and passed in 21 minutes, the record check against ``runs/signoff.csv`` included:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS eremurus_txc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes are those of the release run in signoff-04.

``.ci/run`` in another fresh clone of d016582, with an empty home folder, passed in 11.0 minutes.
