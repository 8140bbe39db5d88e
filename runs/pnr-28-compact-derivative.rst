pnr-28: the compact derivative in the 216 x 108 um slot
========================================================

Layout run pnr-28 is the first and only trial of the derivative ``eremurus_txc_compact``: release 1.4's 850 MHz
netlist in the next chip's slot of 216 x 108 um, with the floorplan that the plan's section Compact derivative in a
2:1 outline derives. It ran with ``make GRADE=compact`` in ``build/compact`` with 8 threads, from synthesis to the
final views, with the layout scripts and settings of commit 5b1a721, and its ECO eco-11 was made on it by the
unchanged ECO stage. Sign-off runs signoff-28 (base) and signoff-29 (ECO) judged it with ``--record`` and wrote the
record rows of ``runs/signoff.csv``. The release run (``runs/signoff-30.rst``) rebuilt it from a clean checkout.

Synthesis
---------

``make GRADE=compact synth`` wrote ``build/compact/synth/eremurus_txc.v``, and ``make GRADE=compact
netlist-identity`` compared it with the 850 MHz grade's netlist byte for byte:

.. code-block:: text

   netlist-identity: build/compact/synth/eremurus_txc.v is identical to build/synth/eremurus_txc.v
   20e8e1728558f204d85c...  build/compact/synth/eremurus_txc.v
   20e8e1728558f204d85c...  build/synth/eremurus_txc.v

A copy with one ``BUFx2`` made a ``BUFx3`` was refused (``make GRADE=compact netlist-identity-bad``).

Placement and global route
--------------------------

The trial was judged at placement by the floorplan check and at global route by the router's report, the flow's
timing and the layout picture, before the detailed route. The floorplan check passed its 18 rules:

.. code-block:: text

   ok   starting utilization: 57.5% of the core (13018 um2 of cells and macros in 22633 um2)
   ok   outline: die 216.000 x 108.000 um against 216.0 x 108.0, ratio 2.000, long axis west to east
   ok   macros: 2 block buffers north, 4 lanes' macros south in a row, pins toward their logic
   ok   bands: lanes 1.08 to 52.92 um 63.0% (5332 of 8466 um2), corridor 52.92 to 82.92 um 66.3% (4255 of 6415 um2),
        front-end 82.92 to 106.92 um 66.3% (2833 of 4275 um2), bound 70%
   18 passed, 0 failed

The floorplan placed the south pins in the free stretches of the edge's middle half (97.97 to 117.91 um for the
output stream, clock and test pins, 134.43 to 151.38 um for the ring). The tree and the global route then gave:

.. code-block:: text

   [INFO GRT-9010] 102 gcell edges exceed the adjusted capacity by 102 tracks; all have free tracks.
   worst slack max 155.79
   worst slack min 10.03
   global route: 2032 hold buffers, 160 um2

The edges over the adjusted capacity lie along the stage-2 column at x = 203 um, where the bus bits fan into their
flops, as in the product (143 edges in pnr-25). With no overflow and +155.8 ps of setup, the trial went on to the
detailed route, which left no marker. ``scripts/unit_area.py`` gives each band's placed area by unit:

.. list-table::
   :header-rows: 1

   * - band
     - index maps
     - context formers
     - coders, bit and output writers
     - front-end units
     - stages
     - density
   * - front end
     - 2,316 um2
     - 112
     - 1
     - 294
     - 33
     - 66.3%
   * - corridor
     - 1,495
     - 242
     - 829
     - 1,086
     - 489
     - 66.3%
   * - lanes
     - 691
     - 9
     - 2,983
     - 578
     - 34
     - 63.0%

The placer put more of the index maps next to the mapper than the plan gave the front-end band, and some of the
bit and output writers into the corridor, and every band stayed under 70%. ``scripts/corridor_tracks.py`` counted
the horizontal tracks that cross the corridor on the routed layout, at five cuts:

.. code-block:: text

   corridor_tracks: at x 30.00 um: M4 208 bus + 116 other of 603, M6 220 bus + 20 other of 452 tracks
   corridor_tracks: at x 108.00 um: M4 245 bus + 145 other of 603, M6 178 bus + 79 other of 452 tracks
   corridor_tracks: at x 190.00 um: M4 211 bus + 123 other of 603, M6 226 bus + 52 other of 452 tracks

At most 647 of the 1,055 tracks are in use, so the bus had room without a blockage that reserves its tracks. Bus
bits that cross a cut on a vertical jog or on M2 are not in these counts.

Against release 1.4
-------------------

The derivative against release 1.4's 850 MHz base, both from their sign-offs: signoff-28 on pnr-28 against
signoff-24 on pnr-26 (the release run of release 1.4, with the digests of pnr-25). Power by part comes from
``make clock-power``, the hold cost from ``make hold-cost``, the shift-window drop from the shift-window check and
the static drop from the sign-off's IR check. Tree buffers and levels come from the tree builder's log.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, 850 MHz (pnr-26)
     - derivative (pnr-28)
   * - die, core utilization routed
     - 197.15 x 131.49 um, 63.1%
     - 216.00 x 108.00 um, 70.2%
   * - band densities at placement: lanes, corridor, front end
     - 56.8%, 60.8%, 54.8% (no bound)
     - 63.0%, 66.3%, 66.3% (bound 70%)
   * - routed wire length
     - 551,752 um
     - 524,601 um (-4.9%)
   * - tree builder: clock buffers, leaf buffers, levels
     - 3,055, 2,631, 11
     - 2,939, 2,397, 12
   * - ungated tree of ``clk``: buffers, power, load
     - 1,443, 6.77 mW, 9.35 pF
     - 1,295, 6.54 mW, 9.25 pF
   * - leaf buffers below the gates, power
     - 1,602, 0.43 mW
     - 1,621, 0.41 mW
   * - mean clock arrival at the registers, SS, TT, FF
     - 457, 320, 242 ps
     - 449, 317, 242 ps
   * - register skew; port register skew at SS, TT, FF
     - 37 ps; 22.0, 14.2, 10.7 ps
     - 35 ps; 13.9, 12.0, 11.3 ps
   * - largest clock slew at the registers, TT (limit 60 ps)
     - 37.9 ps
     - 36.4 ps
   * - logic and clock (goal 22.0 mW)
     - 21.41 mW
     - 21.41 mW
   * - clock network, its share; registers; the rest of the logic
     - 7.91 mW, 37%; 9.22; 4.29 mW
     - 7.66 mW, 36%; 9.12; 4.62 mW
   * - workload power, macros included
     - 65.54 mW
     - 65.53 mW
   * - setup at SS: func and bist (goal +50 ps); shift; capture
     - +156.0; +271; +673 ps
     - +162.5; +282; +659 ps
   * - hold, worst over modes and corners (goal +6 ps)
     - +8.9 ps
     - +9.0 ps
   * - hold repair cells, area, power
     - 2,086, 155.2 um2, 0.199 mW
     - 2,156, 167.5 um2, 0.214 mW
   * - static IR drop at the workload: VDD, VSS (limit 2.4%)
     - 1.39%, 1.26%
     - 1.06%, 1.19%
   * - shift-window drop, worst group and rail (limit 3%)
     - 1.60%
     - 1.56% (group 0, VSS)
   * - cells at synthesis, placed
     - 60,103, 71,817
     - 60,103, 71,637

The denser placement shortened the wires and moved more logic power into the rest of the logic (+0.33 mW) than the
smaller tree saved (-0.25 mW), so logic and clock came out the same to 0.01 mW. The static drop fell, because the
slot's lattice puts 15 VDD bumps on the die where the product has 9, and the VSS rail keeps its 8.

The tree builder's sensitivity
------------------------------

In release 1.4 the tree builder's result moved by about 500 leaf buffers for register moves of under 3 um. The
derivative's placement was probed the same way in scratch folders with 8 threads. pnr-e13 built pnr-28's placement
with the scan enable fix of release 1.4 switched off (``SCAN_ENABLE_KEEP_TREE`` empty). Its placement and tree were
bit for bit pnr-28's, so that fix moves no register here. pnr-e14 to pnr-e16 moved every 10th, 7th and 13th placed
scan flop of pnr-28's placement by one to three sites (at most 0.6 um after legalization,
``scripts/register_nudge.tcl``) and built the tree again.

.. list-table::
   :header-rows: 1

   * - run
     - flops moved
     - clock buffers
     - leaf buffers
     - levels
   * - pnr-28
     - none
     - 2,939
     - 2,397
     - 12
   * - pnr-e14
     - 2,097
     - 2,123
     - 1,940
     - 9
   * - pnr-e15
     - 2,996
     - 2,769
     - 2,375
     - 10
   * - pnr-e16
     - 1,613
     - 2,682
     - 2,271
     - 9

The derivative's tree moves in the same way: sub-micron register moves changed it by up to 816 buffers, 457 leaf
buffers and three levels. The probes stopped at the tree, so their power, skew and timing were not measured, and
none of them was taken. pnr-28's tree meets every clock limit and the power goal.

What was not run
----------------

Only one floorplan was tried, because it met every target at its first sign-off. Its targets check failed at first
on the outline, which the check held to the product's 1.5:1 ratio; the check now reads the design's ratio, as the
floorplan check does (``make targets-check-bad`` holds each design to the other's ratio, which it misses).
