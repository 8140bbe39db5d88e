power-02: merged clock gates and a smaller ungated tree, the trials of release 1.4
================================================================================

The clock network of release 1.3 draws 11.0 mW of the 850 MHz workload's 24.5 mW of logic and clock, and 9.0 mW
of it is the ungated tree (power-01). Half of that tree's load is the clock pins of 2,585 functional gates, because
synthesis split the registers of about 1,300 enables over gates of three to six. The trials below took the
registers of one enable behind one gate, then rebuilt the ungated tree for the smaller load. Each was judged at
the clock tree stage (``5_cts``) with ``make pnr-power``, which plays the locked testbench's workload through the
stage's netlist at the typical corner, and the chosen one again on its routed layout with the final SPEF. The
flow's figures run some 10% under the sign-off's, so they rank trials against each other and against release
1.3's layouts measured the same way. Every trial started from release 1.3's RTL, constraints and floorplan, with
4 threads up to the tree and 8 threads after it.

Gate size in synthesis
----------------------

Synthesis gates a set of registers that share an enable of at least ``-min_bits`` bits, and with no
``-max_bits`` it splits a set by the drive of ``ICGx1`` alone. The runs below changed only these two settings.

.. list-table::
   :header-rows: 1

   * - run
     - most, fewest bits
     - gates
     - gated bits
     - cells
   * - release 1.3
     - none, 4
     - 2,606
     - 14,831
     - 61,633
   * - s16
     - 16, 4
     - 1,685
     - 14,831
     - 60,439
   * - s32 (pnr-e5)
     - 32, 4
     - 1,436
     - 14,831
     - 60,132
   * - s64 (pnr-e6)
     - 64, 2
     - 1,370
     - 14,862
     - 60,113
   * - s128
     - 128, 4
     - 1,299
     - 14,764
     - 60,046

Up to 64 bits the gates fall to about one an enable and every bit stays gated. At 128 some sets lose their gate,
because synthesis then judges the deeper tree behind them too costly. A least set of 2 bits gates only 31 more
bits, and a least set of 1 bit gates fewer, so about 1,200 bits stay in small sets at any setting. The coders'
valid bits are among them: each bit takes its own write decode, so one gate for a vector of 128 would need the
bits' multiplexers kept, which synthesis does only when it prices power. With a power weight of 1 on the
workload's activity it made 3,211 gates for 14,593 bits and 4.7% more cell area than s64, so that setting was
not taken, and the valid bits stay the largest ungated group with an enable (power-01, 1.38 mW by its
estimate).

Tree
----

The tree builder aimed at 37.5 ps of slew at the registers at the slow corner, which gave 29 ps at TT on
release 1.3 (signoff-14), against the limit of 60 ps. The trials below took s64's placement and rebuilt only the
tree and the repair after it.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clock buffers (leaf)
     - levels
     - latency (ps)
     - largest slew (ps)
     - setup WNS (ps)
     - logic and clock (mW)
   * - release 1.3 (pnr-19)
     - BUFx4 to BUFx16f
     - 3,737 (3,384)
     - 11
     - 405 to 426
     - 45.5
     - not kept
     - 21.55
   * - s32 (pnr-e5)
     - BUFx4 to BUFx16f
     - 2,406 (2,101)
     - 12
     - 425 to 449
     - 55.8
     - +61.8
     - 19.03
   * - s64 (pnr-e6)
     - BUFx4 to BUFx16f
     - 2,814 (2,409)
     - 11
     - 411 to 438
     - 37.8
     - +109.5
     - 18.78
   * - c1 (pnr-e7)
     - s64, slew aim 55 ps
     - 2,285 (2,063)
     - 12
     - 490 to 518
     - 55.0
     - +118.0
     - 18.23
   * - c2 (pnr-e8)
     - s64, BUFx2 and BUFx3 added
     - 3,002 (2,467)
     - 10
     - 369 to 400
     - 38.6
     - +85.0
     - 18.64
   * - c3 (pnr-e9)
     - s64, slew aim 55 ps, BUFx2 and BUFx3
     - 2,539 (2,150)
     - 10
     - 434 to 459
     - 56.0
     - +132.9
     - 18.28

Slews, latencies and the setup WNS are the tree builder's and the flow's figures at the slow corner after the tree and
its repair. The slew aim of 55 ps comes to about 35 ps at TT (scaled by release 1.3's 29 ps for 45.5 ps), well inside
the limit, and sign-off read 37.9 ps at 850 MHz and 42.0 ps at 1 GHz (signoff-18, signoff-19). With the larger slew
alone the tree needed an extra level and 80 ps more latency, since it kept its large buffers and spaced them further.
With the small buffers alone it put more cells of lower drive on the same levels. Both together drew as little as the
slew alone, with 10 levels and 30 ps more latency than release 1.3, so c3 was taken.

Routed
------

c3 was routed with 8 threads in its trial folder, then built again by ``make pnr-final`` in ``build/`` with the
grade's settings file (pnr-23) with the same DEF and GDS digests. The 1 GHz grade took the same settings (g1,
pnr-e10, then pnr-24 in ``build/1g``).

.. code-block:: text

   850 MHz, routed, final SPEF (mW)   gates   clock buffers   registers   rest   logic and clock
     release 1.3 (pnr-19)             0.880       9.777         7.998    3.363       22.02
     release 1.4 (pnr-23)             0.429       6.947         8.102    3.244       18.72
   1 GHz
     release 1.3 (pnr-20)             1.029      11.612         9.330    4.189       26.16
     release 1.4 (pnr-24)             0.505       8.106         9.382    4.249       22.24

The clock network fell by 3.3 mW at 850 MHz and 4.0 mW at 1 GHz, 15% of logic and clock in both grades. The
registers drew 1% more, because their clock pins now see 40 ps edges where they saw 29 ps. The flow's setup WNS
after routing was +190.6 ps at 850 MHz (release 1.3 +176.9) and +31.9 ps at 1 GHz (+39.8), and its hold WNS
+10.1 ps in both. Hold repair put 1,989 buffers and delay cells in at 850 MHz (2,106 in release 1.3) and 1,950 at
1 GHz (2,151), all in the data paths. The sign-off of these layouts is in signoff-18.

Nothing in this record was signed off, and the flow's power report did not count glitches.
