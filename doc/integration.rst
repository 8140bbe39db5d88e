Eremurus-TXC integration
========================

Eremurus-TXC is the lossless text-region encoder of the host offload chip. You receive it as one flat hard block
in ASAP7, with ten SRAM macros inside, a core clock of 850 MHz, a register ring on its own clock and
staggered-clock scan in four groups. The 512-bit frame-capture bus of the chip crosses it from the west edge to the
east edge in two pipeline stages. This guide tells you how to place, supply, clock, time and test the block.

Eight releases are signed off, and the README gives their commits and runs. Release 1.7 repairs the input stage,
which took one more beat after a block boundary made by a framing error while a hold was pending (interface
specification, section Input blocks). The repair is in the RTL, so the 850 MHz grade, the 1 GHz grade and the
derivative each have new base layers, with the ECO made again on each, and their six layouts gave SIGNOFF PASS with
the release bars in sign-off runs signoff-46, signoff-48, signoff-53 and signoff-55 to signoff-57. Integrate the
release 1.7 ECO views of the layout that you use. Release 1.6 gives the 850 MHz grade and the compact derivative new
base layers with a designed clock distribution, which reaches the registers 16% and 20% sooner, with the ECO made
again on each (section Clock insertion delay). Their layouts gave SIGNOFF PASS in sign-off runs signoff-35 to
signoff-38, and the 850 MHz layouts again with the release bars in a fresh clone (signoff-39 and signoff-40), while
the 1 GHz grade stayed release 1.4. Release 1.5 adds the compact derivative of the 850 MHz block for the next chip's
slot (section Compact derivative (release 1.5)). Release 1.4 is a new base of each grade that draws 12.6% (850 MHz)
and 14.5% (1 GHz) less logic and clock power than release 1.3, with the metal-only ECO ``force_raw`` made again on it
(sections Releases, spare cells and the metal-only ECO, and Clock insertion delay). Sign-off runs signoff-24 to
signoff-27 passed every check of both bases and both ECOs with the release bars, in all four modes at SS, TT and FF,
from a clean checkout of the release 1.4 commit 42f187f. A figure in this guide names its run. Where a section gives
none, its figure comes from release 1.0: sign-off run signoff-03 on layout run pnr-12, whose DEF and GDS pnr-13 and
pnr-14 reproduced and signoff-04 and signoff-05 judged with the same figures. Those sections hold for the later
releases too, unless a later section names another figure.

Speed grades and hold margin
----------------------------

The block comes in two speed grades from the same RTL, in the same outline and with the same pins: 850 MHz and
1 GHz. Everything in this guide holds for both unless a figure names the 1 GHz grade. ``make handoff GRADE=1g``
builds the 1 GHz grade's views into ``build/1g/handoff``; its constraints differ only in the core clock period and
the one-period bounds.

Both grades leave at least 6 ps of hold slack at FF in every mode inside the block. In release 1.4 the worst hold is
+8.9 ps at 850 MHz (signoff-25) and +8.5 ps at 1 GHz (signoff-27), on paths of the base. Flat timing of the chip
reads hold inside a block 4 to 6 ps worse than the block alone, where the top's extraction and clock arrivals differ
from the block's own, so the margin keeps the block's paths at or above 0 ps there. The flow repairs hold to 10 ps at
both corners in every mode. On the release 1.4 bases that costs 2,086 hold buffers and delay cells, 155.2 um2 (1.19%
of the cell area) and 0.20 mW (0.3% of the workload power) at 850 MHz, and 2,107 cells, 159.9 um2 and 0.29 mW at
1 GHz (``make hold-cost`` on pnr-26 and pnr-27). The ECO adds no cell.

Releases, spare cells and the metal-only ECO
--------------------------------------------

Release 1.2 is a new base for both grades. It carries 960 spare cells in 60 clusters in its base layers, so that a
late functional change can be made in the metal masks alone. Release 1.3 is the first such change, the ECO
``force_raw``, which adds ``CTRL[1]`` (``FORCE_RAW``, see the interface specification, section Raw payloads) to both
grades' release 1.2 layouts. Its base layers are those of release 1.2, cell for cell and place for place, fill
included, and only the wiring of 36 nets (37 at 1 GHz) differs.

Release 1.4 is again a new set of base layers for both grades, from the same RTL, outline, pins, floorplan, grid and
spare clusters, with clock gates of up to 64 registers and a smaller ungated clock tree. It is a new revision of the
block, not a metal change of release 1.3: every mask differs. The ECO ``force_raw`` is made again on each release
1.4 base by the same stage and patches, so the function and the registers are those of release 1.3. Releases 1.6
and 1.7 are new base layers too, with the same ECO on each. The views of an older release build from its commit
(README, section Releases), and those of release 1.7 from the main branch.

.. list-table::
   :header-rows: 1

   * - release
     - grade
     - layout
     - views (``make`` target and folder)
   * - 1.2
     - 850 MHz
     - base with spare cells
     - ``make handoff``, ``build/handoff``
   * - 1.2
     - 1 GHz
     - base with spare cells
     - ``make handoff GRADE=1g``, ``build/1g/handoff``
   * - 1.3
     - 850 MHz
     - release 1.2 base with the ECO ``force_raw`` in metal
     - ``make handoff ECO=force_raw``, ``build/eco/force_raw/handoff``
   * - 1.3
     - 1 GHz
     - release 1.2 base with the ECO ``force_raw`` in metal
     - ``make handoff GRADE=1g ECO=force_raw``, ``build/1g/eco/force_raw/handoff``
   * - 1.4
     - 850 MHz
     - new base with merged clock gates
     - ``make handoff``, ``build/handoff``
   * - 1.4
     - 1 GHz
     - new base with merged clock gates
     - ``make handoff GRADE=1g``, ``build/1g/handoff``
   * - 1.4
     - 850 MHz
     - release 1.4 base with the ECO ``force_raw`` in metal
     - ``make handoff ECO=force_raw``, ``build/eco/force_raw/handoff``
   * - 1.4
     - 1 GHz
     - release 1.4 base with the ECO ``force_raw`` in metal
     - ``make handoff GRADE=1g ECO=force_raw``, ``build/1g/eco/force_raw/handoff``
   * - 1.5
     - compact derivative, 850 MHz
     - release 1.4's 850 MHz netlist in the 216 x 108 um slot
     - ``make handoff GRADE=compact``, ``build/compact/handoff``
   * - 1.5
     - compact derivative, 850 MHz
     - the derivative's base with the ECO ``force_raw`` in metal
     - ``make handoff GRADE=compact ECO=force_raw``, ``build/compact/eco/force_raw/handoff``
   * - 1.7
     - 850 MHz
     - new base with the input-hold repair, with the ECO ``force_raw`` in metal
     - ``make handoff ECO=force_raw``, ``build/eco/force_raw/handoff``
   * - 1.7
     - 1 GHz
     - new base with the input-hold repair, with the ECO ``force_raw`` in metal
     - ``make handoff GRADE=1g ECO=force_raw``, ``build/1g/eco/force_raw/handoff``
   * - 1.7
     - compact derivative, 850 MHz
     - new base with the input-hold repair, with the ECO ``force_raw`` in metal
     - ``make handoff GRADE=compact ECO=force_raw``, ``build/compact/eco/force_raw/handoff``

Each set holds the views of the next section and ``spare_cells.txt``, and builds from its release's commit. The
release 1.4 commit also builds the release 1.2 bases with ``CLOCK_POWER_RELEASE=1.3`` on make's command line, which
selects release 1.3's synthesis and clock tree settings.

Spare cells
~~~~~~~~~~~

The clusters stand on a grid of about 20 um over the standard-cell area, outside the macro halos, the pin channels
and the through-bus stage columns, with one more cluster at the register block, the packer and each lane's output
writer. Each cluster holds two ``SDFHx1``, one ``ICGx1``, two each of ``NAND2x1``, ``NOR2x1`` and ``INVx2``, one each
of ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``BUFx4`` and ``HB1xp67``, and one tie-low and one tie-high cell that all
its tied inputs share. Every spare is named ``spare_<cluster>_<kind>_<number>``, and no other cell carries the
prefix ``spare_``. The spares take 129.5 um2, 0.95% of the cell area.

An unused spare has its inputs on its cluster's ties and its outputs open. The NOR2 inputs are tied high and all
others low. The gates are ``dont_touch``, and the flops are not, because the clock tree builder stops on a
``dont_touch`` flop. A spare flop's clock pin is tied low, so that it loads no clock tree and draws no clock power.
Unused spare flops are in no scan chain. Every spare is placed as FIXED in the final DEF.

``spare_cells.txt`` lists every spare with its master, the lower-left corner of its place, its cluster, the stagger
group and clock leaf net of the nearest chained flop, and whether it is free or used. The list of release 1.2 has
every spare free, that of release 1.3 marks the 15 spares of the ECO as used, and that of release 1.4 the 16 of
its ECO. A flop put to use there must join a
chain of that group, next to a flop on that clock leaf, so that the chain keeps its group and its hold margin. A spare
counts as used once it drives a pin or port or, for a flop, once its clock pin leaves the tie. The floorplan check,
the targets check and the scan shift simulation then count it as any other cell or flop, and a used flop outside a
chain fails them.

The ECO force_raw
~~~~~~~~~~~~~~~~~

The ECO is a scripted stage on each grade's base final database (``make ECO=force_raw eco-force-raw``). It
synthesizes the patched RTL, compares the changed registers' fan-in cones with the base netlist, and builds the
difference from spares near the logic that they join (15 on release 1.2's bases, 16 on release 1.4's). It then
routes the nets whose pins changed again (36 and 37 in release 1.3, 38 in each grade in release 1.4),
writes the final views with the base's final stage, compares the final netlist with the patched RTL's netlist on
random patterns ahead of the sign-off's own equivalence check, and shifts every chain of the changed layout in the
scan shift simulation, since both comparisons hold ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - spares
     - role
   * - one ``SDFHx1``
     - ``u_regs.force_raw``, on the clock leaf of ``u_regs.hold_input``, in chain 12 of group 3
   * - one each of ``NOR2x1``, ``INVx2`` and ``AOI22x1``
     - write from ``CTRL`` bit 1 and clear by the core reset
   * - a ``NAND2x1`` and an ``INVx2`` in each lane
     - the format choice: a kept block is coded only while ``FORCE_RAW`` is 0
   * - one each of ``NOR2x1`` and ``XOR2x2``, and in release 1.4 a ``NAND2x1`` that decodes the ``CTRL`` address
       from two nets, because the release 1.4 base holds that decode in no single net
     - read-back at ``CTRL[1]``
   * - one ``BUFx4``
     - drives the lanes that lie more than 40 um from the flop

No cell was added, removed or moved, fill included. Where a net that the ECO rectifies also feeds a scan link
through a hold buffer, the buffer stays on the old net, so that shift never passes through the change. The 1 GHz
ECO of release 1.3 keeps two such links, in lanes 0 and 3, and the ECOs of release 1.4 none. The new flop follows
``u_regs.hold_input`` on its own clock leaf in chain 12 of group 3, which grows by one flop, and the hand-off chain
file of the ECO carries it. The mask layers that differ between a base's GDS and its ECO's are listed in
``mask_layers.txt`` of the ECO's layout folder: M1 to M7 and V1 to V6 in both releases and grades, where the
spares' pins are reached and the touched nets run. Every base layer below M1 (active, poly, gate and contact
layers, implants and wells) is the same, so a 1.3 mask set reuses every base mask of 1.2, and a mask set of the
release 1.4 ECO every base mask of the release 1.4 base.

Compact derivative (release 1.5)
--------------------------------

Release 1.5 adds the compact derivative ``eremurus_txc_compact`` for the next chip's slot. It is the 850 MHz block of
release 1.4, the same netlist, constraints, modes, clocks, scan groups and spare cluster kinds, laid out again in an
outline of 216.000 x 108.000 um (23,328 um2, 2:1), with the ECO ``force_raw`` made on its base in metal. Its function,
registers, ports, port budgets and timing exceptions are those of release 1.4's 850 MHz ECO configuration, and
everything in this guide holds for it except the figures of this section. The product stays release 1.4, unchanged.
Integrate the derivative's ECO views (``make handoff GRADE=compact ECO=force_raw``). Sign-off runs signoff-30 and
signoff-31 passed every check of its base and ECO with the release bars, in all four modes at SS, TT and FF, from a
clean checkout of the release 1.5 commit 17e87d8.

Place the derivative in its north orientation only, with its origin at the lower-left corner. The through-bus
crosses it from west to east along the long axis, the input stream enters on the north edge and the output stream,
the ring, the clocks, the resets and the test ports leave on the south edge.

.. list-table:: Pins of the derivative, in um from its lower-left corner (layout run pnr-29)
   :header-rows: 1

   * - pins
     - edge and layer
     - position
   * - ``cap_in_data``, ``cap_in_valid``
     - west, M4 and M6
     - y = 53.44 to 82.33
   * - ``cap_out_data``, ``cap_out_valid``
     - east, M4 and M6, each bit on the track and layer of its west pin
     - y = 53.44 to 82.33
   * - ``in_t*``
     - north, M5
     - x = 97.02 to 118.91
   * - ``out_t*``
     - south, M5
     - x = 97.98 to 110.75
   * - ``scan_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``
     - south, M5
     - x = 110.84 to 117.85
   * - ``ring_in_*``, ``ring_out_*``
     - south, M5
     - x = 134.46 to 148.09

The bump lattice is the product's, centered on the derivative's die: VDD bumps at (xc + 50i, yc + 50j) and VSS
bumps at (xc + 25 + 50i, yc + 25 + 50j) with (xc, yc) = (108, 54) um. Align the derivative with your lattice in this
way, because its IR results hold only for these bumps.

.. list-table:: Bumps over the derivative, in um from its lower-left corner
   :header-rows: 1

   * - rail
     - x
     - y
     - bumps
   * - VDD
     - 8, 58, 108, 158, 208
     - 4, 54, 104
     - 15
   * - VSS
     - 33, 83, 133, 183
     - 29, 79
     - 8

The ten VDD bumps at y = 4 and 104 um lie 4 um from the south and north edges, so their 15 um pads overhang the die by
3.5 um. The abstract's pin under such a bump covers only the M9 straps inside the die. The workload draws 65.5 mW, of
which the macros take 44.1 mW, with a static drop of 1.06% on VDD and 1.19% on VSS, and the shift windows drop at most
1.56% (signoff-30 and the shift-window check of pnr-29).

The clock reaches the derivative's registers at a mean of 449 ps at SS, 317 ps at TT and 242 ps at FF in func mode,
with 35 ps of skew over the registers. The port registers lie within 14 ps of the mean at every corner. The timing
models give ``clk`` paths of 361.7 to 485.4 ps at SS and 190.2 to 256.2 ps at FF, and the ring clock reaches its
registers in about 200 ps at SS and 105 ps at FF (signoff-30 and the hand-off of pnr-29).

The derivative keeps +9.0 ps of hold at FF and +162.5 ps of setup at SS on its base, and +95.0 ps on its ECO, whose
worst path runs through the read-back spare of ``CTRL[1]`` (``runs/eco-09-worst-path.rst``). Its 16 used spares
and 912 spare cells in all are listed in ``spare_cells.txt``.

Hand-off views
--------------

``make handoff HANDOFF_RUN=<layout run> HANDOFF_SIGNOFF_RUN=<sign-off run>`` builds every view from the final layout
into ``build/handoff``. It reads the functional IR results of the sign-off run and the results of the
shift-window check (``make shift-ir``), and stops when either is missing. Every view is checked when it is built,
and ``make handoff`` fails on the first view that fails its check.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - file
     - contents
     - checked against
   * - ``eremurus_txc.gds``
     - the layout with the standard cells merged
     - the digest that the sign-off report recorded for the GDS that its DRC and LVS judged
   * - ``eremurus_txc.lef``
     - abstract with the outline, every signal pin, the supply pins under the bumps and the obstructions
     - the final DEF, the router's own abstract and the bump lattice of the sign-off configuration, then read back
   * - ``eremurus_txc.v``, ``eremurus_txc_power.v``
     - final netlist, without and with supply pins
     - copied from the final layout
   * - ``eremurus_txc.spef``
     - extracted parasitics of the final layout
     - copied from the final layout
   * - ``eremurus_txc_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - the constraints of each mode in one file, with the port budgets
     - read back into the final netlist with no warning, and a budget on every data port
   * - ``eremurus_txc_slow.lib``, ``eremurus_txc_fast.lib``
     - timing models of functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - read back, every port's arcs, each corner's voltage and temperature, every arc faster at FF
   * - ``liberty.txt``
     - clock latency, clock-to-output, setup and hold figures of both models
     - written by the model check
   * - ``scan_chains.txt``
     - the 16 chains and the four stagger groups
     - the final netlist, and the scan shift simulation of the final netlist, which reads this file
   * - ``pins_west.txt``, ``pins_east.txt``, ``pins_north.txt``, ``pins_south.txt``
     - pin order of each edge
     - the final DEF
   * - ``ir_func_VDD.png``, ``ir_func_VSS.png``, ``ir_shift_group_K_VDD.png``, ``ir_shift_group_K_VSS.png``,
       ``ir_maps.txt``
     - static drop of the functional workload and of the shift window of each group K, each with its worst point,
       its figure and its run
     - the sign-off run's pin voltages and the shift-window check of the same layout
   * - ``mode_power.csv``
     - power of memory BIST and of scan capture at the typical corner, with the basis of each figure
     - the BIST figure stands only if the activity window lies inside one March C- pass and at least 90% of the
       netlist's pins take their activity from it

``make handoff-bad`` gives the model, abstract, GDS and SDC checks a bad input each, and ``make
scan-sim-handoff-bad`` shifts the final netlist along a chain file with two flops swapped. Each must fail.

Placing the block
-----------------

The outline is 197.154 x 131.49 um, the long axis west to east, with its origin at the lower-left corner. Place the
block in its north orientation only. The abstract declares no symmetry, because the pin orders of both neighbors
and the bump alignment below hold only for this orientation.

The block is fed through bumps on a 50 um lattice for each rail, and it assumes that a VDD bump of the chip lies
over the center of its die. VDD bumps then stand at (xc + 50i, yc + 50j) and VSS bumps at (xc + 25 + 50i, yc + 25 +
50j), where (xc, yc) = (98.577, 65.745) um from the lower-left corner. Align the block with your bump lattice in this
way, because its IR results hold only for these bumps. Each bump is taken as a 15 um pad over the M9 straps.

.. list-table:: Bumps over the block, in um from its lower-left corner
   :header-rows: 1

   * - rail
     - x
     - y
     - bumps
   * - VDD
     - 48.577, 98.577, 148.577
     - 15.745, 65.745, 115.745
     - 9
   * - VSS
     - 23.577, 73.577, 123.577, 173.577
     - 40.745, 90.745
     - 8

Signals use M1 to M7 and the block's own grid fills M8 and M9, so the abstract blocks M1 to M8 over the whole die and
M9 wherever a strap is not under a bump. Route your signals around the block, and bring no supply metal of your own
over it.

Supply and power
----------------

The block has one supply, VDD at 0.7 V, and its ground VSS. Connect each bump of the lattice to the abstract's pin
under it. Each pin is the length of the M9 straps of its rail that the 15 um pad covers, one port a bump. Each
rail's straps are 1.6 um wide at a 6 um pitch, and the two rails alternate. The block draws its current through
these bumps alone.

.. list-table:: Power by mode
   :header-rows: 1

   * - mode
     - power
     - run
   * - functional, worst-case all-lanes text workload, typical corner
     - 68.7 mW, of which the ten macros take 44.1 mW
     - signoff-03
   * - scan shift, one group's switching averaged over its 1.25 ns window
     - 58.6 to 63.5 mW, depending on the group
     - shift-window check on pnr-12
   * - memory BIST, March C- on all ten macros, typical corner
     - 66.4 mW, of which the ten macros take 44.2 mW
     - ``make handoff-power`` on pnr-16
   * - scan capture at 200 MHz, estimate, typical corner
     - 53.4 mW, of which the ten macros take 30.0 mW
     - ``make handoff-power`` on pnr-14
   * - 1 GHz grade: functional workload, typical corner
     - 80.2 mW, of which the ten macros take 51.5 mW
     - signoff-06
   * - 1 GHz grade: scan shift, one group's window
     - 56.0 to 61.3 mW, depending on the group
     - shift-window check on pnr-15
   * - 1 GHz grade: memory BIST at 1 GHz
     - 77.4 mW, of which the ten macros take 51.6 mW
     - ``make handoff-power GRADE=1g`` on pnr-15
   * - 1 GHz grade: scan capture at 200 MHz, estimate
     - 53.3 mW, of which the ten macros take 30.0 mW
     - ``make handoff-power GRADE=1g`` on pnr-15
   * - release 1.4: functional workload, typical corner
     - 65.5 mW, of which the ten macros take 44.1 mW
     - signoff-24
   * - release 1.4: scan shift, one group's window
     - 53.9 to 59.1 mW, depending on the group
     - shift-window check on pnr-26
   * - release 1.4: memory BIST, typical corner
     - 63.6 mW, of which the ten macros take 44.2 mW
     - ``make handoff-power`` on pnr-26
   * - release 1.4: scan capture at 200 MHz, estimate
     - 52.6 mW, of which the ten macros take 30.0 mW
     - ``make handoff-power`` on pnr-26
   * - release 1.4, 1 GHz grade: functional workload
     - 76.4 mW, of which the ten macros take 51.5 mW
     - signoff-26
   * - release 1.4, 1 GHz grade: scan shift, one group's window
     - 53.8 to 59.1 mW, depending on the group
     - shift-window check on pnr-27
   * - release 1.4, 1 GHz grade: memory BIST at 1 GHz
     - 74.2 mW, of which the ten macros take 51.6 mW
     - ``make handoff-power GRADE=1g`` on pnr-27
   * - release 1.4, 1 GHz grade: scan capture at 200 MHz, estimate
     - 52.7 mW, of which the ten macros take 30.0 mW
     - ``make handoff-power GRADE=1g`` on pnr-27

Each context table and output buffer counts at its typical Liberty power, about 4.7 mW at 850 MHz, and each block
buffer at its typical Liberty power plus 0.8 mW, so that no macro counts less than the 3 mW that the specification
gives an active macro. In the 1 GHz grade the block buffers' addition is 0.85 mW, so that none counts less than
3.53 mW, the 3 mW of the specification scaled to 1 GHz.

The BIST figure comes from the final netlist's own activity over 1000 core clock cycles inside the first March C-
pass of the
bench's ``bist`` case, in which the through-bus carries random words, as it may while the chip tests its memories.
Of the 22 mW outside the macros, the run's power report gives 10.4 mW to the clock network, whose root gates stay
open in BIST. The capture figure is an estimate without simulation: all four groups clocked at the 5 ns capture
period with every flop toggling at each edge, and every macro at 3 mW. Averaged over the period it stays below the
workload's power, but every flop switches on the same edge, so the current of one capture edge is about four times
that of one shift edge. No IR map is made for either mode.

.. list-table:: Static IR drop of the block, from ideal bumps
   :header-rows: 1

   * - case
     - limit
     - VDD
     - VSS
     - run
   * - functional workload
     - 2.4%
     - 2.07% (14.5 mV)
     - 1.98% (13.9 mV)
     - signoff-03
   * - worst shift window
     - 3%
     - 2.41% (group 1)
     - 2.22% (group 1)
     - shift-window check on pnr-12
   * - release 1.4: functional workload
     - 2.4%
     - 1.39%
     - 1.26%
     - signoff-25
   * - release 1.4: worst shift window
     - 3%
     - 1.51% (group 3)
     - 1.60% (group 1)
     - shift-window check on eco-09
   * - release 1.4, 1 GHz grade: functional workload
     - 2.4%
     - 1.54%
     - 1.46%
     - signoff-27
   * - release 1.4, 1 GHz grade: worst shift window
     - 3%
     - 1.59% (group 0)
     - 1.59% (group 3)
     - shift-window check on eco-10

The functional limit of 2.4% is the specification's 3% at 1.25 times the workload power, since static drop scales
with current. The worst point of every case but the windows of groups 2 and 3 lies in the stage-1 column of the
through-bus against the west edge, whose flops toggle every cycle. Each macro is fed from straps of its own, so the
macros are not the worst points. The drop of your package and bump network comes on top of the block's own, so
the limit is shared out between the levels. ``ir_maps.txt`` lists the worst point of every map.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz), 1.000 ns in the 1 GHz grade
     - func, bist
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - func, bist
   * - ``shift_clk``
     - ``clk``
     - 1.25 ns (800 MHz)
     - shift
   * - ``shift_g0`` to ``shift_g3``
     - generated at the four stagger gates
     - 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - shift
   * - ``capture_clk``
     - ``clk``
     - 5 ns (200 MHz) or slower
     - capture

``test_mode`` and ``scan_en`` select the mode, and both are static in operation.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - what runs
   * - func
     - 0
     - 0
     - the encoder on ``clk`` and the ring on ``ring_clk``
   * - bist
     - 0
     - 0
     - March C- on the ten macros, started and read through the ring
   * - shift
     - 1
     - 1
     - the 16 chains, one stagger group per ``clk`` edge
   * - capture
     - 1
     - 0
     - every register on ``clk``, the ring domain included

In test mode the ring domain is clocked from group 3's clock through a clock mux, so ``ring_clk`` is not used in
shift or capture. Each clock reaches its registers through the block's own tree, and the timing models carry its
latency as clock tree path arcs, so balance your tree to them.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Release 1.4's tree aims at slower edges with smaller buffers, so its insertion delay differs from release 1.3's, and
release 1.6's designed distribution reaches the registers 16% (850 MHz) and 20% (derivative) sooner than the layouts
that it replaces. Release 1.7's layouts are new, so their figures differ from release 1.6's by a few picoseconds.
Take the figures of the release that you integrate into the chip's clock budget. They are the mean arrival of
``clk`` at the block's registers from the ``clk`` pin in func mode, from the sign-off of each base; the ECO does not
change the tree. The ring clock reaches its registers in 180 to 200 ps at SS and about 100 ps at FF in every release.

.. list-table::
   :header-rows: 1

   * - release and grade
     - SS
     - TT
     - FF
     - run
   * - 1.3, 850 MHz
     - 391 ps
     - 278 ps
     - 214 ps
     - signoff-14
   * - 1.3, 1 GHz
     - 419 ps
     - 296 ps
     - 226 ps
     - signoff-16
   * - 1.4, 850 MHz
     - 457 ps
     - 320 ps
     - 242 ps
     - signoff-24
   * - 1.4, 1 GHz
     - 419 ps
     - 292 ps
     - 221 ps
     - signoff-26
   * - 1.5, compact derivative
     - 449 ps
     - 317 ps
     - 242 ps
     - signoff-30
   * - 1.6, 850 MHz
     - 382 ps
     - 279 ps
     - 219 ps
     - signoff-35
   * - 1.6, compact derivative
     - 359 ps
     - 261 ps
     - 205 ps
     - signoff-36
   * - 1.7, 850 MHz
     - 386 ps
     - 282 ps
     - 221 ps
     - signoff-46
   * - 1.7, 1 GHz
     - 401 ps
     - 281 ps
     - 212 ps
     - signoff-57
   * - 1.7, compact derivative
     - 355 ps
     - 258 ps
     - 202 ps
     - signoff-53

With the designed distribution the shortest clock path, about 130 ps at SS, matches the trunk's arrival, where the
phase counter's two flops hang, and the registers of the clones lie 72.4 ps (850 MHz) and 78.0 ps (derivative) apart
at the clock stage in release 1.7.
The skew over the block's registers is 37 ps at 850 MHz and 31 ps at 1 GHz in release 1.4 (33 and 36 ps in release
1.3). The port registers lie within 23 ps of the mean at every corner: the widest is a ring output register in
capture mode at 850 MHz (22 ps at SS), and the core clock's port registers in func lie within 10 ps at 850 MHz
and 18 ps at 1 GHz.

Changing ``scan_en``
--------------------

``scan_en`` drives the phase counter and the four root clock gates, which switch on 1.25 ns edges, so it must
never change while ``clk`` runs. Stop ``clk`` low after an edge of group 3, change ``scan_en``, wait at least 10 ns,
and then restart ``clk``. The phase counter is held at zero while ``scan_en`` is low, so the first edge after the
restart always clocks group 0. The layout bounds the block's own scan enable tree to one shift period (1.25 ns),
and the 10 ns leave room for your distribution of ``scan_en`` as well. ``scan_en`` is not timed against a clock in
any mode, so you must hold this rule in your test program.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are asynchronous, active low, and enter
through two-flop synchronizers, so you may drive them from any clock. Each acts on its own domain only and leaves
the other running. The through-bus stages and the ring node's pass-through register have no reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect of this reset alone
     - first transfer after it ends
   * - ``rst_n``
     - 8 ``ring_clk`` periods (80 ns), with both clocks running
     - clears the datapath, the core registers and counters, and the core side of the ring crossing, and drops
       every block and record in flight. ``in_tready`` and ``out_tvalid`` go low within 5 ``clk`` cycles and stay
       low during the reset.
     - ``in_tready`` rises within 8 ``clk`` cycles, and a beat offered in its first cycle starts a block
   * - ``ring_rst_n``
     - 8 ``ring_clk`` periods (80 ns), with both clocks running
     - clears the ring registers and the ring side of the crossing, and drops a waiting delayed answer. Frames
       pass through unanswered once the reset has passed its synchronizer. The core finishes or drops an access in
       the crossing.
     - frames from the fourth ``ring_clk`` rising edge after the release are taken, and earlier ones are forwarded
       unchanged or taken, so none is lost

The minimum length covers a two-stage synchronizer on the slower clock in each direction and the return of the
crossing's handshake to idle. A shorter core reset can fall between two ring edges, and a write in the crossing
could then execute twice. The figures are those of the section Resets of the Eremurus-TXC interface.

Register ring
-------------

The block is one node of the chip's register ring and owns the addresses 0x4000 to 0x40FF. Registers, fields and
status codes are given in the section Register ring of the Eremurus-TXC interface. Your ring master must follow
these rules.

* Send a frame as one ``ring_clk`` cycle with ``valid`` high. Every frame passes the node in two ``ring_clk``
  cycles.
* Match answers to requests by address. An answer has ``resp`` high, the request's address, and ``write`` as the
  error flag.
* A request for a ring register is answered as it passes. A request for a core register comes back later as a
  delayed answer, which leaves the node only in a cycle in which it has no frame to forward. Leave free cycles on
  the ring, or the answer waits.
* Keep one core-register access outstanding at a time. A second one that arrives while the crossing is busy comes
  back unchanged, and a request that comes back unchanged was not taken. Send it again.
* An answer with status 1 means that the core was in reset.
* A ring reset during a core access drops the answer, and a write may have taken effect. Read the register back once
  the ring reset has ended, and send the write again only if it has not.
* Before you select the memory BIST, set ``HOLD_INPUT`` in ``CTRL`` and wait for ``IDLE`` in ``STATUS``. A select
  in any other state, and any write of ``BIST_CTRL`` while the test runs, is answered with status 2. The input
  stream stays held off while ``SELECT`` is 1.

Port budgets and timing exceptions
----------------------------------

Every data port other than ``out_tready`` is registered next to its pin. ``out_tready`` drives the clock-gate enables
of the output registers directly. Each budget counts from the mean clock arrival at the block's registers, and the
port registers lie within 17.2 ps of that mean (signoff-03). In the mode SDC files, each port delay
names a ``-reference_pin``, the clock pin of the register nearest the mean arrival at both corners, which stands for
that mean. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget
     - clock
   * - north
     - ``in_t*``
     - 470 ps input and output delay
     - ``clk``
   * - south
     - ``out_t*``
     - 590 ps input and output delay
     - ``clk``
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - 4 ns each way
     - ``ring_clk``
   * - west
     - ``cap_in_*``
     - 620 ps input delay
     - ``clk``
   * - east
     - ``cap_out_*``
     - 530 ps output delay
     - ``clk``
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 2 ns each way in shift and capture
     - the chain's group clock, or ``capture_clk``

In shift and capture the other ports keep their budgets against the group clock of the register next to them, or
against ``capture_clk``. Every mode is timed with 35 ps of setup and 8 ps of hold uncertainty and a derate of 5% on
every delay.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 32 14 54

   * - exception
     - modes
     - reason
   * - paths between ``clk`` and ``ring_clk`` bounded to one core clock period
       (1.176 ns, 1.000 ns in the 1 GHz grade) without clock latency, hold not checked
     - func, bist
     - The ring crossing holds each word from its request until the other side has taken it, and the request and
       acknowledge each pass a two-flop synchronizer. The bound lets a word settle before its request leaves the
       synchronizer.
   * - paths from ``rst_n`` and ``ring_rst_n`` bounded to one core clock period
       (1.176 ns, 1.000 ns in the 1 GHz grade) without clock latency, hold not checked
     - every mode
     - Both resets are asynchronous and enter through synchronizers, which must see a change within one cycle.
   * - paths from ``scan_in`` and to ``scan_out`` false
     - func, bist
     - ``scan_en`` is held low, so no flop takes its scan input and ``scan_out`` only repeats the last flop of a
       chain, which nothing outside reads.
   * - ``test_mode`` and ``scan_en`` held by case analysis
     - every mode
     - Both are static in each mode, as the mode table gives.
   * - BIST select register held at 0 or 1 by case analysis
     - func, bist
     - The select register holds 0 outside BIST and 1 while BIST runs, so the collars pass the datapath to the
       macros in func and drive the macro pins in bist.
   * - macro cell delays derated by a further 10% each way
     - every mode
     - The macros have a typical view only.

Timing models
-------------

Each model is written from the final layout and its parasitics with the functional constraints, in a session with that
corner alone, and without input drivers. A model written with several corners loaded would give the fast view the slow
clock-to-output, and a driver on the clock port would be counted into every arc, where your tree drives that port.
Setup and hold arcs count from the clock at the block's ``clk`` and ``ring_clk`` ports, so the hold time of an input
includes the block's clock latency. The table gives the longest and shortest clock path of ``clk`` to a register that
each model holds, from the hand-off views of each layout that you may integrate, and the mean arrival that the port
budgets count from (section Clock insertion delay). The ECO does not change the tree, and its models give the same
paths within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - clock path at SS
     - clock path at FF
     - mean arrival at SS
     - runs
   * - release 1.0, 850 MHz
     - up to about 290 ps
     - not recorded
     - not recorded
     - pnr-12, signoff-03
   * - release 1.4, 850 MHz
     - 365.9 to 488.0 ps
     - 194.6 to 254.7 ps
     - 457 ps
     - pnr-26, signoff-24
   * - release 1.4, 1 GHz
     - 305.5 to 447.4 ps
     - 161.1 to 236.4 ps
     - 419 ps
     - pnr-27, signoff-26
   * - release 1.5, compact derivative
     - 361.7 to 485.4 ps
     - 190.2 to 256.2 ps
     - 449 ps
     - pnr-29, signoff-30
   * - release 1.6, 850 MHz
     - 129.8 to 432.1 ps
     - 84.1 to 253.5 ps
     - 382 ps
     - pnr-35, signoff-35
   * - release 1.6, compact derivative
     - 124.9 to 406.8 ps
     - 79.5 to 240.7 ps
     - 359 ps
     - pnr-36, signoff-36
   * - release 1.7, 850 MHz
     - 134.8 to 441.4 ps
     - 88.0 to 251.2 ps
     - 386 ps
     - pnr-40, signoff-46
   * - release 1.7, 1 GHz
     - 280.3 to 439.8 ps
     - 143.2 to 231.6 ps
     - 401 ps
     - pnr-42, signoff-57
   * - release 1.7, compact derivative
     - 126.1 to 402.4 ps
     - 79.5 to 227.0 ps
     - 355 ps
     - pnr-41, signoff-53

The models leave out the following.

* The bounded paths of the ring crossing, and the false paths to ``scan_out``. The models still give ``scan_out`` a
  clock-to-output arc, which is false in functional mode.
* ``scan_en``, ``test_mode`` and ``scan_in`` have no arcs, and the resets have a setup arc only.
* Shift, capture and BIST. Time those modes flat from the netlist, the parasitics and their SDC files.

Through-bus
-----------

``cap_out_data`` and ``cap_out_valid`` repeat ``cap_in_data`` and ``cap_in_valid`` exactly two ``clk`` cycles later
in functional, BIST and capture mode, whatever either reset does. The stages have no reset, so the outputs are
unknown until two ``clk`` edges have passed after power-up. Their flops are part of the scan chains, so in shift the
outputs follow the shifted data and the video encoder must ignore them while ``scan_en`` is high. Stage 1 sits in a
column against the west edge and stage 2 against the east edge, so the budgets are spent on the pins and the full
period on the crossing of the die.

Pin orders
----------

Each pin file lists one edge, west and east from south to north, north and south from west to east. A line gives
the position on the edge, the pin, its direction, its layer and the coordinates of its center in um from the block's
lower-left corner.

.. list-table::
   :header-rows: 1

   * - file
     - neighbor
     - pins
   * - ``pins_west.txt``
     - capture block
     - ``cap_in_data[0]`` to ``[511]`` from south to north, then ``cap_in_valid``, on M4 and M6
   * - ``pins_east.txt``
     - video encoder
     - ``cap_out_data[0]`` to ``[511]`` from south to north, then ``cap_out_valid``, on M4 and M6
   * - ``pins_north.txt``
     - input stream
     - ``in_t*`` in the middle of the edge, on M5
   * - ``pins_south.txt``
     - output stream, ring, chip control
     - ``ring_*``, ``out_t*``, the clocks, resets, ``test_mode`` and the scan ports, on M5

The through-bus uses M4 and M6 at every second track, and each bit leaves the east edge on the track and layer on
which it enters the west edge, so the bus needs no crossing outside the block. In layout run pnr-12 it spans y =
76.9 to 105.9 um on both edges. Route both neighbors' buses to the same order.

Scan and test modes
-------------------

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``, and chains 4k to 4k+3 belong to stagger group k. Each
group is clocked through its own root clock gate, and in release 1.6 through that gate's clones, which
``scan_chains.txt`` names. In shift you drive ``clk`` at
800 MHz, and the gate of group k passes every fourth edge, so each group shifts at 200 MHz and group k 1.25k ns
after group 0. Apply ``scan_in[k]`` and sample ``scan_out[k]`` against the edges of chain k's group, within the
2 ns budgets. Shifting n bits into every chain takes 4n ``clk`` edges.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - phase
     - chains
   * - 0
     - ``shift_g0``
     - 0 ns
     - 0 to 3
   * - 1
     - ``shift_g1``
     - 1.25 ns
     - 4 to 7
   * - 2
     - ``shift_g2``
     - 2.5 ns
     - 8 to 11
   * - 3
     - ``shift_g3``
     - 3.75 ns
     - 12 to 15

``scan_chains.txt`` first lists each group as ``group <k> <clock> <root clock gates> <phase ns> <period ns>
<chains>``, with the gates comma-separated, then each chain as ``chain <index> <group> <scan_in> <scan_out>
<length>`` followed by its flops in shift order, from ``scan_in`` to ``scan_out``. In release 1.6 a group's gates
are its clones, which together clock its flops. The root gate itself clocks only the group's memories and is not
listed. Every scan flop drives the chain from QN, so each flop inverts the
shifted bit and a chain of odd length delivers the complement of its input. The chains hold 1,295 to 1,357 flops
(pnr-12). The two flops of the phase counter are the only ones outside the chains.

For capture, hold ``test_mode`` high and ``scan_en`` low and pulse ``clk`` at up to 200 MHz. Every stagger gate is
then open and one clock reaches every register. Change ``scan_en`` between shift and capture only as described
under Changing ``scan_en``.

Memory BIST runs at 850 MHz with ``test_mode`` and ``scan_en`` low, and is started and read through the ring, as
the section Memory BIST of the Eremurus-TXC interface describes.

Typical-only macro models
-------------------------

The ten macros (two ``fakeram7_128x64`` block buffers, four ``fakeregfile_128x64`` context tables and four
``fakeregfile_64x64`` output buffers) have a typical Liberty view only, and their cells in the GDS are empty,
because the kit has no layout of them. The following rest on those models and are estimates.

* Setup and hold of every path into and out of a macro, at SS and FF, including BIST at 850 MHz. These paths
  carry a further 10% derate each way.
* The functional power and the functional IR drop, in which the macros take 44.1 of 68.7 mW, and the macros' part
  of each shift window.
* DRC and LVS of the block, since the macro cells in its GDS are empty.

Put the memories' real layouts and views in place of these before you sign off the chip, and time the block again
with them.
