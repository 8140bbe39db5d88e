eco-01: the metal-only ECO force_raw on both grades
===================================================

Run eco-01 applied the ECO ``force_raw`` (``CTRL[1]``, see doc/interface.rst, "Raw payloads") to the release 1.2
base of each grade with ``make ECO=force_raw eco-force-raw`` and ``make GRADE=1g ECO=force_raw eco-force-raw``.
It ran on a checkout that joins the branches of the spare stage, the ECO's make machinery, its tests and its
layout stage, in which the base layouts were first rebuilt with ``make pnr-final`` and ``make GRADE=1g
pnr-final``. In that checkout the final stage's spare check was told to skip the spares that a change has put to
use (see "Open" below). The sign-off command then ran ``--only frozen,equiv -j 4`` on each grade's ECO
configuration.

What the cone comparison found
------------------------------

The patched RTL's netlist has one register more than the base's, ``u_regs.force_raw``, and 161 registers
whose next state changed: the 40 slot registers of each lane's output writer (``slot_coded``, ``slot_payload``,
``slot_bits`` and ``slot_words`` of both slots) and ``u_ring_crossing.answer_data[1]``, which takes the read-back.
Both grades gave the same lists.

Each lane's netlist has one net that implements ``done_coded``, the output of an AND4 (``_041156_`` in lane 0 of the
850 MHz base) with nine loads. The spares have no AND gate and ``SDFHx1`` has only QN, so the new term (the net AND
the flop's QN) takes a NAND2 and an inverter, unless the net's complement exists outside its own fan-out, which it
does not. The plan's search found 16 single nets at 850 MHz and 10 at 1 GHz that rectify a whole lane at that cost,
among them the QN of the lane's ``done_over`` flop, which feeds only ``done_coded``. A first trial on the 850 MHz
layout of release 1.1, with spares put into filler sites of a scratch copy, rectified ``_041156_`` itself: the two
gates then sat on the critical end of the slot paths, and the worst setup slack fell from +147.9 ps to +46.9 ps. The
plan now prefers, among sites of equal cost, the one nearest the start of the cone, which is the ``done_over`` QN,
and the same trial then kept +147.9 ps.

The read-back is one site in each grade, a net of ``answer_data[1]``'s cone, rectified with the CTRL select
through a NOR2 and an XOR2. The new flop's write and reset take a NOR2, an inverter and an AOI22.

.. list-table::
   :header-rows: 1

   * - spares
     - role
   * - 1 ``SDFHx1``
     - ``u_regs.force_raw``, on the clock leaf of ``u_regs.hold_input``
   * - NOR2, INVx2, AOI22
     - write and reset
   * - 4 NAND2 and 4 INVx2
     - the format choice, one pair per lane
   * - NOR2, XOR2
     - read-back at ``CTRL[1]``
   * - 1 ``BUFx4``
     - drives the lanes more than 40 um from the flop

That is 15 spares in each grade. Without the buffer, the flop's QN reached the four lanes with a slew of 521 ps
against the 320 ps limit.

Results
-------

The new flop follows a chained flop on its own clock leaf in chain 12 of group 3, which grows from 1,297 to
1,298 flops (``u_regs.bist_start`` at 1 GHz, a flop of lane 3's output buffer collar at 850 MHz). The scan shift
simulation (``make ECO=force_raw scan-sim-final``) passed on the 850 MHz ECO's final netlist, through all 16
chains of its chain file. The cone comparison of each final netlist against the patched RTL's netlist found no
difference over two further random draws of 16,384 patterns, and the sign-off equivalence check proved it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off frozen check)
     - 850 MHz
     - 1 GHz
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 36
     - 36
   * - equiv, frozen
     - PASS, PASS
     - PASS, PASS
   * - routing markers after the ECO's route
     - 0
     - 0

The touched nets were routed again with an incremental global route and a detailed route in the session that
edited them. The frozen check counts 36 rerouted nets, which are exactly the 36 nets whose pins the ECO changed, so
no neighbour was moved. This keeps the database whole in one session, without the round trip through DEF and the
splice of wiring that holding the other nets as special wires needs.

Setup and hold are the layout flow's figures (``flow/mode_timing.tcl``) on extracted wires, one session for
each mode and corner, for the whole design and for the paths through the spares. Hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - grade
     - base, every mode
     - ECO, every mode
     - ECO's own paths
   * - 850 MHz
     - +10.1 ps
     - +10.2 ps
     - +24.2 ps
   * - 1 GHz
     - +10.1 ps
     - +10.1 ps
     - +33.7 ps (shift +34.2)

No path through the spares came under the 6 ps hold goal, so the stage's hold repair (a spare HB cell at each end
under the goal) added nothing. On the scratch trial with the goal raised to 35 ps it padded three ends and met
the goal in one round. Setup at the slow corner:

.. list-table::
   :header-rows: 1

   * - grade and mode
     - base
     - ECO
     - ECO's own paths
   * - 850 MHz func and bist
     - +176.9 ps
     - +176.9 ps
     - +300.6 ps
   * - 850 MHz shift, capture
     - +324.1, +698.1 ps
     - +324.1, +698.1 ps
     - +374.6, +4124.6 ps
   * - 1 GHz func and bist
     - +38.2 ps
     - +32.5 ps
     - +32.5 ps
   * - 1 GHz shift, capture
     - +366.0, +703.7 ps
     - +282.5, +703.8 ps
     - +282.5, +4032.5 ps

At 1 GHz the ECO's worst path runs from the new flop through the buffer to lane 0's slot registers (flop 181 ps,
buffer 133 ps), and it is now the worst path of the functional mode.

The mask comparison (``scripts/mask_compare.py``) found 13 layers changed in both grades: M1 to M7 and V1 to V6.
M1 and V1 change where spare pins are entered and where their tie wiring was taken off.

Open
----

* The final stage's spare check fails every spare that a change has put to use (its inputs leave the cluster's
  ties and its output drives a net), so ``flow/final.tcl`` stops on an ECO's database until the check skips
  such spares.
* The sign-off's slack check has not judged either ECO; the figures above are the flow's.
* The 1 GHz ECO costs 5.7 ps of functional setup slack. A second spare buffer, one for the lanes on each side of
  the register block, would shorten the buffer's wire.
