signoff-12 and signoff-13: the ECO force_raw of release 1.3
============================================================

Layout runs eco-02 (850 MHz) and eco-03 (1 GHz) applied the ECO ``force_raw`` to the release 1.2 bases pnr-19 and
pnr-20, which were first rebuilt in the same checkout with ``make pnr-final`` and ``make pnr-final GRADE=1g``, one
after the other with 8 threads. Both rebuilds gave the recorded digests (DEF c3a8d813..., GDS ea3c3a9e... at
850 MHz; DEF 5563aa8c..., GDS 3e815882... at 1 GHz). The ECO stage (``make ECO=force_raw eco-force-raw``, with
``GRADE=1g`` for the second) then built each change from 15 spares, and the sign-off command ran on each ECO
configuration with ``--record``. Sign-off run signoff-12 judged eco-02 and signoff-13 judged eco-03.

.. code-block:: text

   SIGNOFF PASS eremurus_txc_force_raw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eremurus_txc_1g_force_raw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed          (both: base_layers, pins, pin_order, outline with 0 changes)
   goals cells_added 0, cells_removed 0, cells_moved 0 (at most 0); nets_rerouted 36    (both)

The first eco-03 failed the scan shift simulation
-------------------------------------------------

The first build of eco-03 was signed off with SIGNOFF PASS, and then the own checks of the same make failed it:
the scan shift simulation of the final netlist (``make GRADE=1g ECO=force_raw scan-sim-final``) broke chains 0 and
15, while the base pnr-20 passed in the same checkout.

.. code-block:: text

   scan: chain 0 (group 0): FAIL, 1296 flops listed, output repeats the input after 1296 flops, 2767 wrong flop
         states, first at position 705
   scan: chain 15 (group 3): FAIL, 1296 flops listed, output never repeats the input, 1901 wrong flop states,
         first at position 831

Position 705 of chain 0 follows ``g_lane[0].u_lane.u_bit_writer.done_over``, whose QN is the net that the ECO
rectifies in lane 0. In pnr-20 that net also drives ``hold7501`` (``HB1xp67``), a hold buffer whose only load is the
scan input of the next flop in the chain, and lane 3's rectified net drives ``hold5980`` (``BUFx4``) in the same
way. The stage kept direct scan inputs on the old net but handed these two buffers to the new gates, so in shift
the two links carried ``done_over AND NOT FORCE_RAW``, which follows the new flop's shifted state. The cone
comparisons and the sign-off equivalence check hold ``scan_en`` at 0, under which a scan input is never read, so
neither could see it. The 850 MHz base has no such buffer on its rectified nets, and eco-02 passed the simulation.
eco-01 had run the simulation on the 850 MHz grade only.

The stage now keeps every load that reaches only scan inputs, through buffers and delay cells, on the old net, and
stops on a load that reaches both scan inputs and other pins. It also runs the scan shift simulation of the changed
layout itself, and the ECO's sign-off target runs it first. eco-03 was built again with this stage (two scan links
kept) and passed the simulation through all 16 chains. eco-02 came out bit for bit the same (DEF 247dea3c...,
GDS ab23376e...), so signoff-12 stands. signoff-13 is the sign-off run of the second eco-03 (DEF 50676a34...,
GDS ff994a09...), and its ``--record`` rows replace those of the first.

Against the base
----------------

Base figures are those of signoff-10 and signoff-11 on the same DEF and GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz base (signoff-10)
     - 850 MHz ECO (signoff-12)
     - 1 GHz base (signoff-11)
     - 1 GHz ECO (signoff-13)
   * - setup at SS, func and bist
     - +192 ps
     - +192.5 ps
     - +44.9 ps
     - +46.3 ps
   * - hold at FF, worst mode
     - +9.1 ps
     - +9.1 ps
     - +8.7 ps
     - +8.7 ps
   * - static IR drop, VDD and VSS
     - 1.44%, 1.25%
     - 1.44%, 1.25%
     - 1.63%, 1.77%
     - 1.63%, 1.77%
   * - workload power
     - 68.6 mW
     - 68.6 mW
     - 80.6 mW
     - 80.6 mW
   * - shift-window IR drop (own check)
     - 1.68%
     - 1.68%
     - 1.72%
     - 1.72%
   * - memory BIST power (hand-off)
     - 66.27 mW
     - 66.27 mW
     - 77.83 mW
     - 77.83 mW
   * - placed cells, cell area
     - 74,189, 13,664 um2
     - 74,189, 13,664 um2
     - 74,258, 13,701 um2
     - 74,258, 13,701 um2
   * - synthesized cells
     - 61,623
     - 63,449 (the patched RTL)
     - 61,633
     - 63,473 (the patched RTL)
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, with both benches
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, with both benches

The ECO's worst setup path at 850 MHz is still that of the base, inside lane 0's coder. At 1 GHz the sign-off's
worst path runs from ``u_ring_crossing.core_addr[2]`` to ``u_ring_crossing.answer_data[1]``, the read-back, through
the ECO's XOR2 spare, which takes 67 ps of it. Worst hold at FF stays on the base's paths in both grades, and the
layout flow's timing of the paths through the spares gives +24.2 ps (850 MHz) and +34.2 ps (1 GHz) of hold at the
fast corner. The synthesized cell count grows because the
patched RTL's netlist is synthesized anew, and the sign-off judges the size and the equivalence on it. The layout's
cells are those of the base.

Own checks and hand-off
-----------------------

The four-state reset check, the scan shift simulation through all 16 chains, the targets check (4 met) and the
shift-window IR check passed on both ECO layouts, and every hand-off view was built and checked. The new flop sits
in chain 12 of group 3 (1,297 to 1,298 flops). ``spare_cells.txt`` of each ECO marks its 15 spares as used and the
other 945 as free. The hand-off of eco-02 first stopped because the spare list asked for the flow's spare list in
the ECO's own folder, where no flow runs; it now takes the base's. Test-mode power of the ECO layouts: memory BIST
66.27 mW and scan capture 53.43 mW (estimate) at 850 MHz, 77.83 mW and 53.35 mW at 1 GHz.

The floorplan check of the bases, whose corridor rule changed with release 1.2, passed 17 of 17 rules on the
placed layouts of pnr-19 and pnr-20 (``make check-floorplan``, ``GRADE=1g``), and ``make check-floorplan-bad``
failed both strap rules in both grades on a copy whose corridor straps run to the die edge over the pins:

.. code-block:: text

   ok   corridor straps: 4 rows of M6 straps over the corridor against 10 in as high a band south of it, the
        nearest ending 2.43 um from the core edge, setback 2 um                                  (both grades)
   FAIL corridor straps: ... the nearest ending -1.08 um from the core edge, setback 2 um         (bad input)
   FAIL pin access: 24 of 438 through-bus pins on M6 with a strap over their track between the die and core
        edges, such as cap_in_data[100], cap_in_data[102], cap_in_data[105]                       (bad input)

The mask layers that differ from the base GDS are M1 to M7 and V1 to V6 in both grades
(``mask_layers.txt`` in each ECO's layout folder; shapes only in the base and only in the ECO):

.. code-block:: text

   layer   850 MHz    1 GHz       layer   850 MHz    1 GHz
   M1      43/60      80/95       V1      43/60      80/95
   M2      277/371    347/417     V2      103/143    102/136
   M3      242/359    228/347     V3      32/70      26/69
   M4      57/172     58/206      V4      2/32       7/55
   M5      3/96       11/156      V5      0/18       0/28
   M6      0/61       0/104       V6      0/22       0/40
   M7      0/33       0/60

The frozen check counts 36 rerouted nets at 850 MHz, exactly the nets whose pins the ECO changed, and 37 at 1 GHz,
where the detailed router also moved the wiring of ``_037467_``, a neighbour whose pins did not change.

Not run
-------

The extra bench ``tb_force_raw`` runs on the patched RTL only, in the sign-off's coverage and mutant checks and in
``make sim ECO=force_raw``. It was not run on the synthesized or final netlists; their function rests on the
sign-off's equivalence checks, with ``scan_en`` and ``test_mode`` at 0, and on the locked bench's runs on both
netlists. The release bars were run on both ECO configurations afterwards, from a clean checkout of the release 1.3
commit (``runs/signoff-14.rst``).
