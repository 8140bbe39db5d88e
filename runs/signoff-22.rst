signoff-22 and signoff-23: the 850 MHz release 1.4 layouts after the scan enable fix
====================================================================================

A clean checkout of commit 286b221 rebuilt pnr-23, pnr-24, eco-06 and eco-07 with their recorded digests, and built
both grades with ``CLOCK_POWER_RELEASE=1.3`` with release 1.3's digests (DEF c3a8d813 and GDS ea3c3a9e at 850 MHz,
DEF 5563aa8c and GDS 3e815882 at 1 GHz). ``make check-floorplan`` then failed the 850 MHz placed layout, and the
sign-off runs of that checkout were stopped:

.. code-block:: text

   FAIL scan enable tree: 959 buffers, largest fanout 62
   16 passed, 1 failed

The timing-driven global placement had buffered the 1,370 clock gates' test enables on ``scan_en`` by load alone,
and the stitching built its tree over the port net's loads only, so one placer buffer kept 62 test enables against
the check's bound of 48. The 1 GHz layout stayed within the bound.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - floorplan check
     - logic and clock, flow's report
     - taken
   * - pnr-23
     - none (release 1.4 as first built)
     - fails, fanout 62
     - 18.72 mW routed
     - no
   * - pnr-e11
     - ``scan_en`` dont_touch during global placement
     - passes, fanout 24
     - 19.61 mW routed, setup WNS +131 ps
     - no
   * - pnr-e12 (k2)
     - the stitching takes the placer's 38 buffers off ``scan_en``
     - passes, fanout 24
     - 18.66 mW at the tree stage
     - yes
   * - pnr-25
     - pnr-e12's settings in ``build/``
     - passes 17 of 17
     - 19.12 mW routed, setup WNS +145 ps
     - shipped

With ``scan_en`` held out of global placement, its 1,372 loads stood on one net in the placer's timing, and the
tree builder then built a larger tree, so pnr-e11 was not taken. pnr-25 (DEF 3137d6a4, GDS e677fda5) and its ECO
eco-08 (DEF 54d41ae0, GDS fd304ec6; 16 spares, 38 nets) were signed off with ``--record``:

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eremurus_txc_force_raw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - pnr-25 (signoff-22)
     - eco-08 (signoff-23)
   * - logic and clock (target 22.0 mW; release 1.3 24.50 mW)
     - 21.41 mW
     - 21.41 mW
   * - setup at SS, func and bist (target +50 ps)
     - +156.0 ps
     - +63.9 ps
   * - hold, worst
     - +8.9 ps
     - +8.9 ps
   * - clock slew at TT; mean clock arrival at SS, TT, FF
     - 37.9 ps; 457, 320, 242 ps
     - the same
   * - hold repair cells
     - 2,086, 155.2 um2, 0.20 mW
     - none added

The ECO's worst setup path runs through its spares. ``doc/layout.png`` shows pnr-25. Not run: the clean-checkout
``make signoff`` with the release bars of the commit that records these rows.

The clock tree of pnr-25
------------------------

The fix changed only the stitching's buffers on ``scan_en``, but the core clock's tree came out larger than pnr-23's.
The two global placements are identical; after the stitching and detailed placement, 3,507 of the 21,097 registers
stand elsewhere, by 0.23 um on average and 2.7 um at most (placement-stage DEFs of pnr-e9, whose layout pnr-23
repeats, and of pnr-e12, whose tree pnr-25 repeats). The tree builder's reports at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - pnr-23
     - pnr-25
   * - clock buffers, of them leaf buffers
     - 2,539, 2,150
     - 3,055, 2,631
   * - tree levels
     - 10
     - 11
   * - latency at SS, skew
     - 434 to 459 ps, 24.6 ps
     - 466 to 492 ps, 26.2 ps
   * - leaf buffers of the ungated tree, of them BUFx2 and BUFx3
     - 905, 445
     - 1,383, 1,050
   * - logic and clock, flow's report, routed
     - 18.72 mW
     - 19.12 mW

The gates' own buffers are the same in number (1,326 and 1,327). The ungated tree took one more level and about 480
more small leaf buffers for sink moves of a few hundred nanometres, so its clustering, not the load, decided the
difference. It costs 0.4 mW, and pnr-25 stays 0.6 mW under the 22.0 mW target at sign-off. Making the tree builder
less sensitive to such moves was not tried.
