pnr-09: shift-window IR drop
============================

On the routed layout of pnr-07 the shift-window check (``make shift-ir``) missed the 3% limit in one window
and on one rail:

::

   shift-ir: limit 3% of 0.7 V (21.0 mV) per rail, bumps every 50 um, wires extracted
   group  rail  power mW  worst mV  worst %  mean mV  place (um)        result
       0  VDD      61.19     22.67     3.24     4.03  (3.5, 85.6)       MISSED
       0  VSS      61.19     18.53     2.65     3.70  (3.8, 85.9)       met
   shift-ir: FAIL: 1 of 8 windows and rails over 3%

The worst point lies in stage 1 of the through-bus, the column of 513 flops against the west edge. The
flops follow their pins, bit 0 at the south end of the corridor. The RTL gave each stagger group one contiguous
slice of bits in each stage, so group 0 held bits 0 to 255 of stage 1, the south half of the column (y from
77 to 92 um), right above lane 0, which is also in group 0. In group 0's window all of them toggle together. The
die is 197.6 um wide where the plan assumed 178 um, so the nearest VDD bumps stand at x = 48.8 um, 45 um from
the column. Inside the corridor the M6 straps end 16 um short of the edges, and the column's current
climbs through M5 to the M6 straps outside the corridor before it reaches the mesh. In that window the west
edge outside the corridor dropped 16 to 20 mV, and the column's own current added about 3 mV on top.

Fix
---

Each group keeps its number of bits in each stage (256, 207, 1 and 49 in stage 1, and 255, 207, 1 and 50 in
stage 2), so the groups still hold 5,182, 5,183, 5,425 and 5,185 flops. The bits are now dealt out along
the column: each bit goes to the group that is furthest behind its share of the bits so far (``capture_group``
in ``rtl/eremurus_txc.sv``). Within any 64 bits of stage 1, group 0 holds at most 33. The groups' through-bus
flops then lie along the whole column, as the plan (section Clocks, modes and resets) and case S3 of the
design review require of the stages that fill the groups.

The M8 straps were also brought to the M9 pitch, 6 um in place of 10 um, at the same width of 1.6 um.
Their spacing of 1.4 um is that of the M9 straps, above the 1.0 um that the technology LEF asks of straps
wider than 1 um. M8 and M9 carry power only, so signal routing is not affected. This shortens the path
from both edges to the bump columns in every window, and in the functional case too.

Each layout below was built from synthesis to the final views with 4 threads and otherwise the same settings.
The committed flow, rebuilt in the same way, gave 3.12% where pnr-07 (8 threads) gave 3.24%. That rebuild is
the reference for the others.

.. list-table:: Worst drop in % of 0.7 V, each window and rail
   :header-rows: 1

   * - window, rail
     - pnr-07
     - rebuilt
     - interleaved bits
     - M8 at 6 um
     - both
   * - 0, VDD
     - 3.24
     - 3.12
     - 2.46
     - 2.71
     - 2.05
   * - 0, VSS
     - 2.65
     - 2.58
     - 1.89
     - 2.46
     - 1.79
   * - 1, VDD
     - 2.38
     - 2.37
     - 2.43
     - 1.97
     - 2.15
   * - 1, VSS
     - 1.85
     - 1.85
     - 2.08
     - 1.73
     - 1.93
   * - 2, VDD
     - 2.28
     - 2.28
     - 2.28
     - 1.92
     - 1.92
   * - 2, VSS
     - 1.79
     - 1.83
     - 1.80
     - 1.64
     - 1.66
   * - 3, VDD
     - 2.32
     - 2.33
     - 2.37
     - 1.95
     - 1.95
   * - 3, VSS
     - 2.01
     - 2.01
     - 1.99
     - 1.81
     - 1.80
   * - functional estimate, VDD
     - 4.89
     - 4.88
     - 4.88
     - 4.12
     - 4.12
   * - functional estimate, VSS
     - 4.39
     - 4.39
     - 4.34
     - 4.08
     - 3.98

With both changes the worst window is group 1 on VDD at (4.0, 93.2) um, in the corridor's west column:

::

   shift-ir: PASS, worst 2.15%

The interleaving alone moves the worst point of window 0 from the corridor to lane 0's output buffer at
(5.3, 15.0) um, and raises window 1 in the corridor to 2.43%, since group 1's bits now lie along the whole
column as well. The windows drew 0.2 to 2.4 mW more than before, mostly in the memories and the clock tree, and the
figures
include it.

Two other settings were measured. M8 straps at a 5 um pitch gave 2.62% in window 0, but their spacing of
0.9 um breaks the LEF's 1.0 um for straps wider than 1 um. Straps of 2.0 um on both M8 and M9 (M8's largest
width) at a 6 um pitch gave 2.54% in window 0 alone and 3.72% and 3.85% in the functional estimate. That
layout passed the sign-off grid, routing and DRC checks, with the deck run on 56 of the 280 windows.

The functional estimate uses the shift-window script's grid, resistances and bumps with the instance powers of
the sign-off power check on pnr-07's layout and 3 mW added to each macro. On pnr-07's layout it gave 4.89% and
4.39%, where the sign-off IR check reports 5.01% and 4.37% at 97.0 mW. Both are far over the 2.4% that
the sign-off applies at the workload power, at the output buffers of lanes 0, 1 and 3 near the south edge, and
neither change here closes that. Renamed instances (the through-bus flops after the interleaving, and new
buffers) carry only leakage in the estimate, about 2 mW in all.

Checks on the layout with both changes
--------------------------------------

* Timing after the routed ECO: setup +201.5 ps, hold +10.1 ps at both corners, 2,242 hold buffers against
  2,524 in the rebuild.
* ``make check-floorplan``: 16 passed, every through-bus flop inside its edge column, chains 1,295 to 1,357 flops
  (4.6%).
* The bench runs ``+test=test_modes``, ``+test=workload`` and ``+test=reset_both`` on the RTL passed. In shift,
  255, 207, 1 and 50 output bits moved with groups 0 to 3, each with one group only.
* The sign-off grid, routing and DRC checks on the final layout passed, with the deck run on 56 of the 280
  windows, and the sign-off design check on the RTL.

Not run: the other bench runs, equivalence, the scan shift simulation, the gate-level runs, timing in all
modes and the sign-off power and IR checks.
