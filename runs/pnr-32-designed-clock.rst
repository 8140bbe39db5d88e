pnr-32 to pnr-36: the designed clock distribution
=================================================

These runs built the designed clock distribution of release 1.6 (plan, section Designed clock distribution) on the
placed layouts of releases 1.4 and 1.5, which the new commit rebuilds with the same digests up to placement. The
trials ran the clock stage alone on a copy of each grade's placed database with 8 threads (pnr-e17 to pnr-e24), the
layouts ran ``make pnr-final`` and the ECO stage in ``build/`` with 8 threads, and every arrival below is at SS with
the 5% OCV of the constraints, the late one, on placement wires at the clock stage unless a sign-off run is named.

Trials at the clock stage
-------------------------

Each trial was judged from the clock stage's report of every clone and from traced clock paths, and the next one
took up what the paths showed. The 850 MHz grade's placement (pnr-30's) served all of them, and the other two
designs' placements gave their target latencies (433 ps at 1 GHz, 408 ps in the derivative).

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - slowest clone before pads
     - registers, earliest to latest
     - what the paths showed
   * - pnr-e17
     - five trunk levels (pin, spine, half, column, tap), ``ICGx1`` clones at the region's middle, pads behind
       the clone
     - 628.5 ps
     - 182 to 685 ps
     - every trunk level took 40 to 55 ps, each ``ICGx1`` clone 55 to 75 ps with 85 to 128 ps of slew, and a
       large functional gate 90 ps into its own buffers
   * - pnr-e18
     - a ``BUFx16f`` beside each clone, clones at their registers' middle, functional gates at their registers'
       middle, one buffer beside each gate of more than 8 registers or wider than 12 um
     - 435.8 ps
     - 314 to 495 ps
     - the clone and its buffer took 95 ps, and a small gate of 7 spread registers reached 195 ps of slew
   * - pnr-e19
     - two trunk levels (a ``BUFx24`` at the pin, a ``BUFx16f`` per column), ``ICGx4`` clones that drive their
       tree's top, pads of one ``BUFx16f`` and ``BUFx2`` cells
     - 424.9 ps
     - 386 to 489 ps (pads to 440 ps)
     - the clones' three-level trees set the slowest clone, and clusters joined from far regions arrived late
   * - pnr-e20
     - pnr-e19 with 24 sinks at a clone's top and ``ICGx5`` clones
     - 435.2 ps
     - 403 to 497 ps
     - the large clones kept three levels and the wider top was slower, so it was dropped
   * - pnr-e21
     - pnr-e19 with the ring's tree behind a buffer at the test clock mux, sized from its sinks as the clones'
     - 424.9 ps
     - 386 to 489 ps
     - the ring's registers had 474 ps of slew at SS in pnr-e19's first routed layout, below a gate of the ring
       that drove them alone
   * - pnr-e22
     - sizing of the buffers that drive registers toward the target, and a ``BUFx2`` in front of those still early
     - 424.9 ps
     - 414 to 489 ps
     - the sizing took gate buffers down to ``BUFx5`` with up to 49 registers, 83 ps of slew at TT in the first
       sign-off (signoff-32)
   * - pnr-e23
     - floors on the sizing by load (``BUFx4``, ``BUFx8`` above 16 registers, ``BUFx12f`` above 32)
     - 424.9 ps
     - 414 to 489 ps
     - the slew was cured, and the memories behind clones failed the comparison with the RTL
   * - pnr-e24
     - each group's root gate drives the group's memories alone, padded to the target less 60 ps
     - 424.9 ps
     - 412 to 494 ps
     - taken for pnr-35 and pnr-36

pnr-e17 to pnr-e20 are the three attempts at the latency after the first structure. The slowest clone's first build
stayed at 425 ps at 850 MHz, which set the grade's target latency of 440 ps at the clock stage, because every clone
is padded up to it.

First routed layouts and sign-off
---------------------------------

pnr-32 (850 MHz), pnr-33 (derivative) and pnr-34 (1 GHz) were the first routed layouts, with pnr-e22's
distribution. Sign-off runs signoff-32 to signoff-34 judged them with ``--only slack,clocks,electrical,power,goals``.

.. list-table::
   :header-rows: 1

   * - figure
     - pnr-32, 850 MHz
     - pnr-34, 1 GHz
     - pnr-33, derivative
   * - mean clock arrival at SS, TT, FF
     - 384, 280, 220 ps
     - 378, 275, 216 ps
     - 356, 258, 202 ps
   * - setup at SS in func
     - +100.5 ps
     - +18.4 ps (goal +25 ps)
     - +188.0 ps
   * - hold, worst
     - +8.5 ps
     - +7.6 ps
     - +8.0 ps
   * - logic and clock on the workload
     - 20.06 mW
     - 23.78 mW
     - 20.44 mW
   * - clock slew at the registers, TT
     - 80.2 ps (limit 60)
     - 73.8 ps
     - 81.9 ps

The clock slew failed in all three, at the registers of gate buffers that the sizing had taken down (pnr-e23 fixed
it). The 1 GHz grade missed its setup goal at the capture stage's inputs:

.. code-block:: text

   Startpoint: cap_in_data[476] (input port clocked by clk)
   Endpoint: g_capture[476].u_stage1.q$_DFF_P_
     0.6200    1.0333 v input external delay
     0.1147    1.1532 v hold7431/Y (HB4xp67_ASAP7_75t_R)
     0.0672    1.2205 v hold7432/Y (HB2xp67_ASAP7_75t_R)
     0.0517    1.3673 ^ clock_local_3_lanes_b_0_8/Y (BUFx12f_ASAP7_75t_R)
     0.0184   slack (MET)

The stage-1 registers of group 3 stand at the west edge of the corridor, where group 3 has only 49 registers, so
they join group 3's clone in the second lane slice, five cells and about 110 um away. The input's budget counts from
a register at the mean arrival (413 ps), the capture register's early arrival is 365 ps, and the hold repair had put
183 ps of delay cells on the input against that register's late arrival (436 ps). The 1 GHz grade's 1 ns leaves
those ports no room for that OCV, so it keeps release 1.4's tree (``flow/grade_1g.mk``), and its release 1.4
layouts stay the ones to integrate. No further attempt was made on it.

The full sign-offs of the next two layouts, with pnr-e23's distribution, found two more faults. The comparison of
the final netlist with the RTL failed on the derivative (10 of 1,308 memory inputs differ) at the clock pins of the
memories that hung on clones, while those on a root gate passed, because it follows a memory's clock pin to the
RTL's gate by name. Each group's root gate now drives only the group's memories, padded to 60 ps ahead of the
registers (pnr-e24). And the 850 MHz layout left ``scan_in[5]`` 1.8 ps of hold at FF in capture, against the 6 ps
goal:

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by capture_clk)
   Endpoint: g_lane[1].u_lane.u_coder.valid_bits[1][37]$_DFFE_PP_
     0.0182    0.2211 v input4591/Y (BUFx2_ASAP7_75t_R)
     0.0274    0.2486 v load_slew5250/Y (BUFx2_ASAP7_75t_L)
     0.0018   slack (MET)

The flow's rounds of shift and capture had padded the input, and the later rounds of func and bist, which do not
time it for hold, repaired slew on its net with a faster buffer. The 850 MHz grade now pads the scan and ring inputs
to 30 ps and runs the rounds of shift and capture last (``flow/grade_850.mk``). Those two runs were stopped, and
their layouts are not kept.

Release layouts
---------------

pnr-35 and pnr-36 are the 850 MHz grade and the derivative with pnr-e24's distribution, and eco-15 and eco-16 their
ECOs, built with the flow of commit c0d31ac. Sign-off runs signoff-35 to signoff-38 judged them with ``--record``
and wrote their rows of ``runs/signoff.csv``, and ``make signoff-base`` and the ECO's ``make signoff`` ran the own
checks, the floorplan check, the hand-off, the hold cost and the clock power report.

.. code-block:: text

   pnr-35  850 MHz base     DEF 2d11b134...  GDS f573d348...   SIGNOFF PASS eremurus_txc: 28 passed
   eco-15  850 MHz ECO      DEF b09f849d...  GDS 8e1fc51e...   SIGNOFF PASS eremurus_txc_force_raw: 29 passed
   pnr-36  derivative base  DEF 8eeb116c...  GDS 9b8a7f1b...   SIGNOFF PASS eremurus_txc_compact: 28 passed
   eco-16  derivative ECO   DEF de88d2fc...  GDS 0db51de5...   SIGNOFF PASS eremurus_txc_compact_force_raw: 29 passed

Each design against the layout it replaces, from the sign-off runs and the clock stage's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - pnr-25, 850 MHz 1.4
     - pnr-35, 850 MHz 1.6
     - pnr-28, derivative 1.5
     - pnr-36, derivative 1.6
   * - clock buffers: ungated tree; below the gates
     - 1,443; 1,602
     - 658; 589
     - not recorded
     - 657; 603
   * - buffer levels from the pin to the ungated registers
     - 8 to 11
     - 7 to 10
     - up to 12
     - 6 to 9
   * - clones, trunk and pad cells
     - none
     - 24 clones and 4 memory gates, 5 trunk buffers, 91 pads and 240 leaf pads
     - none
     - 27 clones and 4 memory gates, 5 trunk buffers, 71 pads and 260 leaf pads
   * - mean clock arrival at SS, TT, FF
     - 457, 320, 242 ps
     - 382, 279, 219 ps
     - 449, 317, 242 ps
     - 359, 261, 205 ps
   * - clones' mean arrivals at the clock stage, spread
     - one tree
     - 430.3 to 449.2 ps, 19 ps
     - one tree
     - 390.2 to 414.5 ps, 24 ps
   * - register skew over all clones at the clock stage; the sign-off's clock skew figure
     - 26 ps (the tree builder's report); 37 ps
     - 82 ps; 337 ps
     - not recorded; 35 ps
     - 68 ps; 294 ps
   * - clock slew at TT, port skew at SS
     - 37.9 ps, 22.0 ps
     - 55.3 ps, 38.6 ps
     - 36.4 ps, 13.9 ps
     - 48.9 ps, 30.3 ps
   * - clock network (``make clock-power``); logic and clock
     - 7.91 mW; 21.41 mW
     - 6.64 mW; 20.13 mW
     - 7.66 mW; 21.41 mW
     - 6.82 mW; 20.61 mW
   * - setup at SS in func, base; ECO
     - +156.0 ps; +63.9 ps
     - +106.2 ps; +102.9 ps
     - +162.5 ps; +95.0 ps
     - +206.1 ps; +206.2 ps
   * - hold, worst (FF)
     - +8.9 ps
     - +7.6 ps
     - +9.0 ps
     - +7.2 ps
   * - hold repair cells
     - 2,086
     - 2,196
     - 2,156
     - 2,111
   * - static drop VDD, VSS; worst shift window
     - 1.39%, 1.26%; 1.60%
     - 1.41%, 1.33%; 1.62%
     - 1.06%, 1.19%; 1.56%
     - 1.06%, 1.20%; 1.64%
   * - placed cells, routed utilization
     - 71,817, 63.1%
     - 70,063, 61.9%
     - 71,637, 70.2%
     - 69,750, 68.9%

The shift windows include the trunk toggling at 800 MHz in each, and they rose by 0.02 and 0.08 points. The worst
setup path at 850 MHz fell from +156.0 to +106.2 ps: the deeper trees of the largest clones and their pads put some
registers later than the tree builder's balanced tree did, and the 5% OCV of the uncommon part was not measured
path by path, so how much of it the shorter common path saved is not known. The sign-off's clock skew figure counts
the phase counter's two flops on the trunk, whose clock path of about 130 ps at SS is the shortest in the timing
models (129.8 ps at 850 MHz), so it does not measure the skew between the clones' registers. Register skew over all
clones misses the 40 ps target at 82 and 68 ps, and stays in ``signoff/pending``.

Stability probes
----------------

``make clock-probes`` moved every 10th, 7th and 13th placed scan flop of each layout by one to three sites, built
the clock stage again in scratch folders with 8 threads, and compared each report with the layout's:

.. code-block:: text

   clock-probes: base: 24 clones, 1247 clock buffers, mean arrival 439.0 ps               (pnr-35)
   | every_10 | 24 | 0 | 1244 | -0.2% | 19.5 ps | 438.9 ps | -0.1 ps |
   | every_7  | 24 | 0 | 1241 | -0.5% | 19.7 ps | 439.0 ps | +0.0 ps |
   | every_13 | 24 | 0 | 1247 | +0.0% | 19.1 ps | 438.4 ps | -0.6 ps |
   clock-probes: PASS: 3 probes keep the trunk, clones and levels, buffers within 5%, clones within 40 ps and the
   mean within 10 ps
   | every_10 | 27 | 0 | 1261 | +0.1% | 28.1 ps | 404.9 ps | +0.3 ps |                   (pnr-36)
   | every_7  | 27 | 0 | 1264 | +0.3% | 30.8 ps | 404.8 ps | +0.2 ps |
   | every_13 | 27 | 0 | 1263 | +0.2% | 24.9 ps | 404.7 ps | +0.1 ps |

The columns are the clones, the levels that changed, the clock buffers and their change, the spread of the clones'
mean arrivals and the mean arrival with its move. A copy of the layout's report with one clone a level deeper, and
one without its trunk line, each failed the comparison (``make clock-probes-bad``). The tree builder's tree had
changed by up to 816 buffers and three levels for the same kind of moves (``runs/pnr-28-compact-derivative.rst``).

Old tree and what was not run
-----------------------------

With ``CLOCK_TREE=builder``, a fresh clone of commit c0d31ac built release 1.4's 850 MHz base and ECO and release
1.5's derivative and its ECO with their recorded digests (DEF 3137d6a4, 54d41ae0, 74258c09 and 5dd37b45), and
``build/1g`` built the 1 GHz grade's two (pnr-37 and eco-17, DEF e3b35c1a and 841425a5) with the grade's default.
Not run in this record: the release run of release 1.6 (``runs/signoff-39.rst``), and any further
attempt on the 1 GHz grade.

