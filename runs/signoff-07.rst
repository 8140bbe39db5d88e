signoff-07: the 850 MHz grade under the new limits, on layout run pnr-16
=======================================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=pnr-16 HANDOFF_SIGNOFF_RUN=signoff-07`` ran in a fresh clone of
commit 41188af with an empty build folder, under ``signoff/eremurus_txc.toml``, whose locked limits now carry the
goal of at least 6 ps of hold slack. The commit holds the speed-grade build, the constraints that take the period
from the grade, and the flow changes of the 1 GHz grade (slew repair after hold repair, hold repair within the
setup margin). The run took 30 minutes of wall time and ended with SIGNOFF PASS, every own check passing and
every hand-off view built. pnr-16's final DEF and GDS have the same SHA-256 digests as those of pnr-11 to pnr-14
(DEF f8751446..., GDS 062f6ef6...), and ``--record`` wrote the same figures into ``runs/signoff.csv``.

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
   mode-power: bist: 66.36 mW, of which the memories 44.19 mW (activity of the final netlist over bist.vcd)
   mode-power: capture: 53.42 mW, of which the memories 30.00 mW (estimate with 20975 flops toggling at each edge
     of a 5000 ps period)
   hold-cost: 2302 hold buffers (2115 inserted, 2180 delay cells), 173.0 um2 (1.28% of cell area), 0.248 mW of
     67.114 mW (0.37%)

The BIST figure is taken over 1000 core clock cycles (1.176 us) in place of 1.3 us, and differs from signoff-05's
66.33 mW by 0.03 mW. The release bars were not run again on pnr-16: they passed on the same DEF and GDS in
signoff-04 and signoff-05, and the goal that the new limits add, hold slack of at least 6 ps, is judged by the
goals check of this run (8.8 ps).

``.ci/run`` in a fresh clone of commit 9c3fd5c, with an empty home folder, passed in 17.0 minutes; it now checks
both grades.
