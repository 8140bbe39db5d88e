pnr-11: macros fed from straps of their own
============================================

Layout run pnr-11 took the flow from synthesis to the final views in ``build/`` with 8 threads, on the netlist
of the RTL frozen at 6dfa507. It changed the power grid over the macros and the place of the lane macro columns.
The sign-off's power and ir checks judged it with their own output folder (run ir-11), against the same checks
on pnr-10's final layout under the current macro accounting (run ir-10).

Where the drop accrued
----------------------

The locked limits now count each context table and output buffer at its typical Liberty power (about 4.7 mW)
and each block buffer at its Liberty power plus 0.8 mW, where signoff-02 had added 3 mW to every macro. Run
ir-10 judged pnr-10 again under that accounting:

.. code-block:: text

   fail drop/VDD: 2.6379 % (at most 2.4), 18.5 mV at g_lane[0].u_lane.u_obuf_ram.u_macro (5.314, 15.024)
   fail drop/VSS: 2.4291 % (at most 2.4), 17 mV at g_lane[3].u_lane.u_obuf_ram.u_macro (191.884, 15.024)
   figures: power_mw=68.31

The voltage files of ir-10 give every macro and standard cell at its supply pin. Around lane 0's output
buffer they read:

.. list-table::
   :header-rows: 1

   * - point (ir-10)
     - VDD drop
   * - standard cells within 4.5 um east of lane 0's output buffer
     - 7.6 mV mean, 8.3 mV worst
   * - standard cells at the VDD bump 43 um east of it
     - 5.4 mV mean
   * - the output buffer of lane 0
     - 18.5 mV
   * - the output buffer of lane 1, under a VDD bump column
     - 8.0 mV

So about 3 mV accrued in the mesh between the bump and the west edge, and about 10 mV between the grid at the
macro's edge and the macro's own supply stripes. Even lane 1's output buffer, right under a bump column, read
4 mV above the cells beside it. A macro draws about 6.7 mA through M4 stripes 0.096 um wide. The core's M5
straps (0.12 um at a 5.4 um pitch) crossed each stripe of an 8.4 um wide macro once or twice, with one cut at
each crossing, and the M7 straps at a 10.8 um pitch did not pass over every macro, so the current ran along
the thin M4 stripes, through few cuts, and sideways along M6 to the nearest M7 strap.

Fix
---

Both causes went into one layout:

- Each macro has a grid of its own. M5 straps of 0.312 um at a 2 um pitch cross every M4 supply stripe,
  with cuts at each crossing, and M7 straps of 0.544 um at a 4 um pitch run over the macro, joined to the
  core's M6 and M8. M6 keeps the core's pitch, so that wires can still cross the macro columns. The straps
  stay 0.9 um clear of the macro's signal pins.
- The columns of lanes 0 and 1 stand back to back on the boundary between their slices, under the VDD bump
  column at 48.6 um, and those of lanes 2 and 3 under the one at 148.6 um. Each column faces its pins into
  its own slice.

The floorplan also takes the outline frozen with the RTL (197.154 x 131.49 um) instead of deriving it from
the netlist. For this netlist the two are the same.

Result
------

.. code-block:: text

   PASS  power        4 of 4 items passed, 515 s
   FAIL  ir           2 of 4 items passed, 676 s
         fail pending/drop/VDD: nothing fails under the pending row eremurus_txc:ir:drop/VDD: remove the row
         fail pending/drop/VSS: nothing fails under the pending row eremurus_txc:ir:drop/VSS: remove the row
   figures: power_mw=68.714

The two failures are the pending rows that no longer fail, and the rows were removed.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - ir-10 (pnr-10)
     - ir-11 (pnr-11)
   * - VDD drop
     - 2.64% (18.5 mV), lane 0's output buffer
     - 2.07% (14.5 mV), a through-bus flop of stage 1 at (3.2, 92.1)
   * - VSS drop
     - 2.43% (17.0 mV), lane 3's output buffer
     - 1.98% (13.9 mV), a through-bus flop of stage 1 at (3.8, 89.1)
   * - worst macro, VDD and VSS
     - 18.5 mV, 17.0 mV
     - 3.4 mV, 8.8 mV
   * - workload power
     - 68.3 mW
     - 68.7 mW
   * - setup and hold WNS after the ECO (flow's figures)
     - +201.5 ps, +10.1 ps
     - +147.9 ps, +10.1 ps
   * - placed cells, utilization
     - 73,043, 64.7%
     - 73,220, 64.7%

The worst point is now the stage-1 column of the through-bus at the west edge, inside the corridor, where the
M6 straps are kept sparse and stop 16 um short of the edge so that the bus pins on M6 stay reachable. Its 513
flops toggle every cycle in the workload. It was left as it is, with 2.3 mV of margin on VDD.
