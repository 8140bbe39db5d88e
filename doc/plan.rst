Eremurus-TXC design plan
========================

Eremurus-TXC is the lossless text-region encoder of a remote-desktop host offload chip. It receives screen content
as 16x16 blocks of 32-bit pixels, keeps the blocks that have at most eight colors, and codes each of them as a
palette and a stream of 3-bit palette indices with an adaptive binary arithmetic coder. Blocks with more colors go
back, tagged, to the chip's other encoder. The block is implemented flat in ASAP7 at 850 MHz with staggered-clock
scan, and a second speed grade runs the same RTL at 1 GHz in the same outline. What is visible at the ports and
registers is specified in the interface document; this plan gives the structure behind it, the floorplan and
clocking, and the derivation of the main sizes and margins.

Data flow
---------

A block arrives on the north edge as 128 beats of two pixels. The input stage registers the stream and checks its
framing. The block is written into one of two block buffers while the classifier builds its palette in order of
first appearance, comparing two pixels a cycle against up to eight colors. When the block ends, the classifier
either hands the palette to the index mapper or marks the block as rejected.

The index mapper reads the other buffer back at two pixels a cycle and writes 3-bit indices into the free
index-map bank of a coding lane, chosen in rotation among the lanes that have a free bank. Each lane codes a whole
block and writes a record into its own output buffer. The packer merges complete records from the lanes, and the
rejected blocks read from the block buffer through a 22-word FIFO, onto the output stream on the south edge.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - storage
   * - input stage
     - registers the input stream, checks framing, holds off the stream in reset and for ``HOLD_INPUT``
     - flops
   * - classifier and palette builder
     - two pixels a cycle against up to eight colors, flags more than eight
     - palette of 8 x 32 bits
   * - block buffers
     - one written while the other is read
     - 2 x ``fakeram7_128x64``
   * - index mapper
     - reads two pixels a cycle, converts them to indices, chooses a lane
     - flops
   * - order table
     - holds a block whose coordinates match an older block in flight
     - 16 entries of 24 bits
   * - reject source
     - reads a rejected block into a 22-word FIFO from the cycle after it ends
     - flops
   * - coding lane (x ``LANES``)
     - index map, context former, coding step, bit writer, output writer
     - 2 x 256 x 3-bit index map in flops, ``fakeregfile_128x64`` context table, ``fakeregfile_64x64`` output buffer
   * - packer
     - merges records at record boundaries onto the output stream
     - flops
   * - register ring node and crossing
     - configuration, counters and BIST control on ``ring_clk``
     - flops
   * - memory BIST
     - March C- of all ten macros through collars at the macro pins
     - flops
   * - capture-bus stages
     - the two pipeline stages of the 512-bit through-bus
     - 2 x 513 flops
   * - clock and reset control
     - stagger gates, phase counter, ring clock mux, reset synchronizers
     - wrappers

The input accepts one block in 128 cycles. A lane codes one decision a cycle and an index needs one decision per
tree level, so a worst-case block of eight colors takes 768 cycles in one lane and four lanes finish a block every
192 cycles. That holds only if a lane starts the first decision of its next block in the cycle after the last
decision of the current one. The index map is therefore double-buffered, the context table is cleared by valid
bits in flops rather than by writes, and header and palette words are written while coding goes on.

A rejected block leaves as a header and 128 pixel words, so a run of rejected blocks is limited by the output to 129
cycles a block. Its buffer must be emptied before the block after next arrives, so the reject source takes the
packer at the next record boundary and its FIFO is filled from the cycle after the block ends. The FIFO holds
22 words. A lane record of up to 17 words can delay the first rejected word, and up to three buffer reads are in
flight behind it. With 18 words an alternating run of rejected and text blocks stalled the input by 2.5 cycles a
block; with 22 it runs at 128. After each rejected
record the packer sends one waiting lane record, if there is one, so that a run of rejected blocks cannot starve
the lanes. Records of blocks with equal coordinates leave in arrival order, because the order table holds a newer
block until the older record has left.

Coding lane
-----------

The context former walks the index map in raster order and keeps the previous row in a 16-entry shift register.
The context is 7 bits, from the left index, the above index and the flag that the left index equals the above-left
index. Each context word holds the seven node states of a three-level binary tree, each a 6-bit probability state
and an MPS bit, which is 49 of the 64 bits.

The coding step (range split, MPS/LPS select, renormalization amount and state transition) takes one cycle,
because each interval depends on the last. Its inputs come from flops, since the context word is read one cycle
ahead and registered. A word that an earlier index is still updating can be stale in the table, so the lane
compares each read address with the word in the coder and with every write still in flight, and takes the newest
data. Each lane keeps two 128-bit valid vectors, selected by a block parity bit that travels with every read, the
coder's word and every write in flight. The vector of the next block is cleared while the current block codes, and
forwarding and valid-setting match address and parity together. The low register, the carry resolution and the
bit output are pipelined after the coding step.

The output buffer holds two slots of 32 words. A slot has the header, up to four palette words, the raw payload (12
words at most) and the coded payload (12 words at most). The lane writes both payloads side by side and stops
writing coded bits once they exceed the raw size, and the packer sends the shorter one. A lane starts a block only
when a slot is free.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - 2
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - block buffers, single port
   * - ``LANES``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - context tables, one read and one write port
   * - ``LANES``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - output buffers, one read and one write port

Every macro sits behind a wrapper that holds its BIST collar. The kit ships no usable simulation models of these
macros, so the project has its own, with the LEF's pins. A read and a write of one address in the same cycle
return undefined data, and the RTL never relies on it. The macros' Liberty is typical only, so their paths carry a
10% derate, and every figure that rests on them is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - port ``clk``
     - 1.176 ns (850 MHz)
     - func, bist
   * - ``ring_clk``
     - port ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - func, bist
   * - ``shift_clk``
     - port ``clk``
     - 1.25 ns
     - shift
   * - ``shift_g0`` to ``shift_g3``
     - outputs of the four stagger gates
     - 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - shift
   * - ``capture_clk``
     - port ``clk``
     - 5 ns
     - capture

Every scan flop belongs to one of four stagger groups, and each group is clocked through its own root clock gate.
In shift the chip drives ``clk`` at 800 MHz and a two-bit phase counter opens gate k in every fourth cycle, so group
k receives one edge every 5 ns at 1.25k ns. The counter is clocked by the ungated ``clk``, is not scanned and is held
at zero while ``scan_en`` is low, so that shift always starts with group 0. Its two flops and, from release 1.2 on,
the unused spare flops are the only flops outside the chains (section Spare cells and the metal-only ECO). In func,
capture and bist the four gates are open.

Group k holds lane k and a share of the shared units, chosen so that the four groups' flop counts lie within 5% of
each other: the input stage and classifier in group 0, the mapper and order table in group 1, the reject source in
group 2, and the packer, registers, BIST and ring crossing in group 3, with the through-bus bits split to even out
the rest. The sixteen chains then lie within 5%. The groups are not physical slices: the shared units and the
through-bus stages that fill groups 0 to 3 lie across
the die, which spreads each shift window's current over more of the grid. In test mode the ring domain's flops
are clocked from group 3's clock through the wrapped clock mux.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - other case analysis
   * - func
     - 0
     - 0
     - BIST select register 0
   * - shift
     - 1
     - 1
     - none
   * - capture
     - 1
     - 0
     - none
   * - bist
     - 0
     - 0
     - BIST select register 1

``scan_en`` drives the phase counter and all four root gates, which work on 1.25 ns edges, so it may change only
while ``clk`` is stopped. The sign-off modes hold it by case analysis, and the layout's constraints leave it free
and bound it to one shift period, so that its buffer tree is built and timed.

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` and
``ring_rst_n`` enter through synchronizers, and a reset of one domain leaves the other running. The crossing
handshakes see the other domain's reset through a synchronizer and return to idle. The ring node's pass-through
register and the capture-bus stages have no reset. The minimum reset length of 8 ``ring_clk`` periods covers a
two-stage synchronizer on the slower clock in each direction and the return of the four-phase handshake to idle.

Port budgets
------------

Every port is registered next to its pin. The budgets count from the mean clock arrival at the registers, and
the stream handshakes take their stream's budget because the neighbor's logic is assumed equal both ways.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget
     - left for the block at SS (period less budget and 35 ps)
   * - north
     - ``in_t*``
     - 470 ps input and output delay
     - 671 ps
   * - south
     - ``out_t*``
     - 590 ps input and output delay
     - 551 ps
   * - south
     - ``ring_*``
     - 4 ns each way on ``ring_clk``
     - 5.97 ns
   * - west
     - ``cap_in_*``
     - 620 ps input delay
     - 521 ps
   * - east
     - ``cap_out_*``
     - 530 ps output delay
     - 611 ps
   * - south
     - ``scan_*``
     - 2 ns each way on the chain's group clock
     - 2.97 ns

The through-bus stages are placed against their edges, so that the budgets are spent on the pins and the full
period on the crossing of the die between stage 1 and stage 2.

Floorplan
---------

The first estimate was 8,300 um2 of cells and 2,780 um2 of macros (2 x 361.2 + 4 x 280.9 + 4 x 234.1), which at 53%
gave a core of 20,900 um2 and a die of about 177 x 118 um. The trial synthesis (runs/synth-01-trial.rst) gave 59,100
cells and 13,040 um2 at four lanes, with 21,000 registers against 13,500 estimated, most of them in the index maps.
At 53% starting utilization the core is then (13,040 + 2,780) / 0.53 = 29,900 um2, so with a ratio of 1.5 the die is
about 212 x 141 um, the long axis west to east. Four lanes are kept, because three cannot reach 192 cycles a block.
The netlist frozen with the RTL has 10,572 um2 of cells, so at 53% the core is (10,572 + 2,782) / 0.53 = 25,196 um2,
and with whole rows and sites and a margin of 1.08 um the die is 197.15 x 131.49 um (25,924 um2, a core of 25,219
um2). That outline is frozen with the RTL, and
the floorplan stage takes it as given rather than deriving it from each netlist.

The through-bus runs in a corridor about 30 um high. Its 513 pins on each of the west and east edges use M4 and
M6 at every second track: 30 / (2 x 0.048) = 312 slots on M4 and 30 / (2 x 0.064) = 234 on M6, 546 in all. M6 straps
over the corridor are sparse and end 2 um short of the west and east edges of the core. No macro sits in the
corridor, because every macro pin is on M4. Stage 1 is a column against the west edge and stage 2 a column against
the east edge.

The corridor lies below a front-end band of about 24 um on the north edge, which holds the input stage, the
classifier, the index mapper and the two block buffers (21.6 um high). The input pins sit in the middle of the
north edge, with a block buffer on either side, pins facing the center. South of the corridor the four lanes are
vertical slices of about 44 um. Each lane has a macro column of its context table and output buffer (61.6 um
together), with the output buffer at the south end and the pins facing the lane's logic. The columns of lanes 0 and
1 stand back to back on the boundary between their slices, as do those of lanes 2 and 3, so that all four lie under a
VDD bump column. The packer, the ring node and the BIST controller sit in the middle of
the south edge, under the output pins. Only the mapper's lane bus (about 60 signals) and the reject path cross the
corridor, on vertical layers.

Signals use M1 to M7, and M8 and M9 carry power only.

Power grid and IR drop
----------------------

Each macro counts at least 3 mW when active. At 850 MHz the typical Liberty of the context table and the output
buffer gives about 4.7 mW, from their two clock pins, and that of the block buffer about 2.4 mW, to which 0.8 mW is
added. The ten macros then count 8 x 4.7 + 2 x 3.2 = 44 mW. Logic and clock were estimated at 20 to 25 mW, so the
worst-case workload is about 67 mW, and the grid is sized for 1.25 times that, about 84 mW (120 mA at 0.7 V).
Static drop scales with current, so 3% at 1.25 times the workload power is 2.4% at the workload power, which is the
limit that the sign-off check applies to the functional workload. The sign-off's power check measured 68.7 mW on
layout run pnr-11, of which the macros take 44.1 mW.

The grid has M1 and M2 rails, M5 and M6 straps (M6 kept sparse over the corridor), M7 straps, and an M8 and M9 mesh.
Each rail's bumps lie on a 50 um square lattice. The block is assumed placed with a VDD bump over its center, so VDD
bumps stand at (xc + 50i, yc + 50j) and VSS bumps at (xc + 25 + 50i, yc + 25 + 50j) um from the die's center (xc,
yc), each taken where it lies inside the die. The VDD bump columns then fall near the slice boundaries at 49 um and
148 um, which is where the lane macro columns stand. Each bump is a 15 um pad that feeds every M9 strap under it at
points 2.5 um apart. M8 and M9 straps of 1.6 um stand at a 6 um pitch.

A macro draws about 6.7 mA through M4 supply stripes 0.096 um wide, 0.77 or 1.54 um apart. The core's M5 straps
(0.12 um at a 5.4 um pitch) cross each stripe of an 8.4 um wide macro only once or twice, and its M7 straps (10.8 um
pitch) may miss a macro. On layout run pnr-10 the output buffer of lane 0 read 18.5 mV while the cells beside it read
at most 8.3 mV, so more than half of the drop lay between the grid and the macro's stripes. Each macro therefore
has a grid of its own: M5 straps of 0.312 um at a 2 um pitch that cross every stripe, with cuts at each crossing, and
M7 straps of 0.544 um at a 4 um pitch over the macro, joined to the core's M6 and M8. M6 keeps the core's pitch, so
that wires still cross the macro columns. The straps stay 0.9 um clear of the macro's signal pins.

Over the corridor one M6 strap pair in three is kept, so that the through-bus pins find free M6 tracks, and the kept
straps end 2 um short of the core's west and east edges in both speed grades. The stage columns against those edges
then draw their current through M6 and not only through the thin M5 straps. At the 1 GHz workload power the worst
drop, in the stage-1 column, fell from 2.32% with the straps ending 16 um short to 1.60% (trials of layout run
pnr-15). A pin on M6 reaches the lower layers along its own track between the die edge and the core, 1.08 um inside
it, and the straps leave that stretch free. The floorplan check holds the placed layout to this rule. It requires
fewer than half as many M6 strap rows over the corridor as in a band of the same height south of it, every corridor
strap to end at least the setback short of the core's edge, and no strap within the M6 spacing of a through-bus
pin's track between the die and core edges.

In shift, all flops of one group toggle in one 1.25 ns window. The shift-window check takes, for each group, that
group's switching in an alternating shift pattern averaged over its window, with the other groups at clock and
leakage only, and holds it to the same 3% per rail.

Test
----

Sixteen chains, four in each group, are stitched by location after global placement and balanced within 5%.
Synthesis turns register enables of four bits or more into clock gates, and the scan swap stage ties their test
enables to ``scan_en``, so that in shift every gated branch passes its group's clock. A shift simulation through every
chain on the final netlist checks
their length and order and the stagger order of the group clocks.

Memory BIST runs March C- on all ten macros at the core clock, started and read through the ring. A start is
accepted only when the input is held off and the buffers, lanes, slots and packer are idle, and the datapath's
control state is cleared when the macros are returned.

Speed grade at 1 GHz
--------------------

The 1 GHz grade is the same design with the core clock at 1.000 ns. It is built from the RTL frozen at 6dfa507, in
the outline and with the pins and pin order of the 850 MHz grade, so that it takes the same place on the chip, and
it is signed off under limits of its own. Only ``clk`` changes, in func and bist. The ring, shift and capture
clocks, every port budget in picoseconds, the uncertainty of 35 ps for setup and 8 ps for hold, and the 5% derate
stay as they are. Memory BIST runs on ``clk``, so in this grade it runs at 1 GHz.

Port budgets at 1 GHz
~~~~~~~~~~~~~~~~~~~~~

What a port leaves for the block is the period less the port's budget and the setup uncertainty of its clock. The
grade's sign-off limits give the budget as the port's largest input or output delay (0.47, 0.59, 0.62 and
0.53 ns) and the setup uncertainty of ``clk`` as 0.035 ns. On the north edge this gives 1000 - 470 - 35 = 495 ps.
Every stream and through-bus port has 176 ps less than at 850 MHz.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget
     - left for the block at SS, 1 GHz
   * - north
     - ``in_t*``
     - 470 ps input and output delay
     - 495 ps
   * - south
     - ``out_t*``
     - 590 ps input and output delay
     - 375 ps
   * - west
     - ``cap_in_*``
     - 620 ps input delay
     - 345 ps
   * - east
     - ``cap_out_*``
     - 530 ps output delay
     - 435 ps

The ring and scan ports keep the 5.97 ns and 2.97 ns of the section Port budgets, because their clocks do not
change.

The through-bus input has the least time left, and it sets the grade's worst path. In trial t6 of the record of layout
run pnr-15 the worst setup path runs from ``cap_in_data`` into stage 1, and sign-off run signoff-06 gives the grade's
worst setup slack as +47.2 ps at SS in func and bist. ``out_tready`` drives the enables of the output registers' clock
gates, whose setup of 68 ps comes out of its 375 ps. Hold repair had put the padding of that input on its shared trunk
and left +4.5 ps (trial t5). The layout of this grade therefore keeps 25 ps of setup margin in hold repair as well as
in setup repair, so that the padding goes onto the branches of the registers that need it. ``out_tready`` then has
+75 ps (trial t6), and the RTL stays as it is.

Coding step and bounds
~~~~~~~~~~~~~~~~~~~~~~

The coding step stays one cycle at 1 GHz. Each interval depends on the last, so a step split over two cycles would
code one decision every two cycles, and four lanes would no longer finish a block every 192 cycles. A
register-to-register path has 1000 - 35 = 965 ps, less clock-to-Q and setup. In trial t6 every register path, the
coder's included, has more than 47 ps of setup slack at SS (record of layout run pnr-15). The bench run
``workload`` gives 192 cycles a block on this grade (signoff-06), which is one block every 192 ns.

Two timing exceptions are bounded to one core clock period without clock latency: the paths from ``rst_n`` and
``ring_rst_n`` to their synchronizers, and the paths between ``clk`` and ``ring_clk`` in the ring crossing. The
constraints take that period from the grade, so both bounds are 1,176 ps at 850 MHz and 1,000 ps at 1 GHz. The
sign-off reads its largest bound as 1.176 ns in signoff-07 and 1 ns in signoff-06. The minimum reset length stays
8 ``ring_clk`` periods (80 ns), because ``ring_clk`` does not change and is still the slower clock of each
synchronizer pair.

Power and IR drop at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification counts an active macro at 3 mW at 850 MHz, which is 3 x 1000 / 850 = 3.53 mW at 1 GHz. The
typical Liberty of every macro gives 1.345 pJ on each edge of a clock pin, which is 2.69 mW a clock pin at 1 GHz,
and 0.13 mW of leakage a macro. A context table or output buffer has two clock pins and needs nothing added. A
block buffer has one, and 3.53 - 2.69 = 0.84 mW, so 0.85 mW is added to each block buffer in place of the 0.8 mW
of the 850 MHz grade. Like every figure that rests on the macros' typical Liberty, these are estimates.

.. list-table::
   :header-rows: 1

   * - macros
     - instances
     - typical Liberty at 1 GHz
     - added
     - counted
   * - ``fakeregfile_128x64``, ``fakeregfile_64x64``
     - 8
     - 5.51 mW
     - none
     - 5.51 mW each
   * - ``fakeram7_128x64``
     - 2
     - 2.82 mW
     - 0.85 mW
     - 3.67 mW each
   * - all ten
     - 10
     -
     -
     - 51.4 mW

Of the 68.7 mW that the 850 MHz workload draws, logic and clock take 68.7 - 44.1 = 24.6 mW (section Power grid and
IR drop). Their power scales with the clock, so at 1 GHz they take about 24.6 x 1.176 = 28.9 mW, and with the
macros the workload is about 80.3 mW. The grid must then hold 3% at 1.25 times that, about 100 mW (143 mA at
0.7 V). Sign-off run signoff-06 measured 80.2 mW on layout run pnr-15.

Static drop scales with current, so on the grid of release 1.0 the functional drop of 2.07% on VDD grows to about
2.07 x 80.3 / 68.7 = 2.42%, over the limit of 2.4%. Its worst point lies in the stage-1 column of the through-bus
at the west edge, whose flops toggle every cycle. On that grid the M6 straps that are kept over the corridor (one
set in three) end 16 um short of the core's west and east edges, so the column's current climbs through the thin
M5 straps to the M6 straps outside the corridor. In this grade those M6 straps run to 2 um from the core's edges.
A through-bus pin under a strap then reaches the lower layers within 3 um of the die edge, and the pins keep their
M6 access.

.. list-table::
   :header-rows: 1

   * - run
     - corridor M6 straps
     - workload power
     - drop VDD
     - drop VSS
   * - trial t1 (record of pnr-15)
     - 16 um short of the edges
     - 80.0 mW
     - 2.31%
     - 2.22%
   * - trial t4 (record of pnr-15)
     - to 2 um from the edges
     - 80.1 mW
     - 1.60%
     - 1.59%
   * - pnr-15 (signoff-06)
     - to 2 um from the edges
     - 80.2 mW
     - 1.64%
     - 1.62%

Trial t1 read less than the estimate, but left only 0.09% to the limit. On pnr-15 the worst point is still in the
west column (VDD at x = 3.3 um, y = 90.5 um), with 0.76% to the limit.

Hold margin
~~~~~~~~~~~

Both grades keep at least 6 ps of hold slack at FF in every mode, and each grade's limits hold this as a goal of
their sign-off. The chip's flat timing reads hold inside a block up to 6 ps worse than the block alone, because the
top's extraction and clock arrivals differ from the block's own, so a block at 0 ps could fail there. The flow
repairs hold to 10 ps in its own timing.

.. list-table::
   :header-rows: 1

   * - grade
     - hold slack at FF
     - hold repair cells
     - run
   * - 850 MHz
     - +8.8 ps
     - 2,302 cells, 173 um2, 0.25 mW
     - signoff-07 on pnr-16
   * - 1 GHz
     - +9.1 ps
     - 2,216 cells, 171 um2, 0.24 mW
     - signoff-06 on pnr-15

Spare cells and the metal-only ECO
----------------------------------

A block that goes to a mask set carries spare cells in its base layers, so that a late functional change can be
made in the metal masks alone. Releases 1.0 and 1.1 have none. Release 1.2 adds them in a new base of both grades,
and release 1.3 uses them to add one control bit, ``FORCE_RAW``, through the metal masks of both bases.

Spare clusters of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a new base for both grades, from the RTL frozen at 6dfa507. The spare cells stand in clusters, which
are placed after global placement and before the clock tree, on a grid of about 20 um over the standard-cell area.
The grid is denser around the register block, the packer and each lane's output writer, where a small change is most
likely to land, and it stays out of the macro halos. That gives about 55 to 65 clusters.

A cluster holds the kinds of cell that a small change needs. Its logic cells have the drives and threshold that
synthesis is allowed to use, because a patch is synthesized from the RTL and synthesis does not use the xp sizes,
so the patch maps onto x1 and x2 cells. The delay cell is the exception. The kit has HB cells in xp sizes only, and
only hold repair places them.

A flow stage of its own places them after global placement and before the clock
tree, so that the tree, every repair, routing and fill see them. The clusters lie on a grid over the core with a
pitch near 20 um (10 x 6 points at 19.50 x 21.55 um). A point whose cluster would fall into a macro's halo, a pin
channel or a through-bus stage column moves just outside it, by at most half a pitch, or is dropped. One more
cluster stands at the middle of the register block (``u_regs``), of the packer and of each lane's output writer,
where late changes are most likely. Each cluster holds the cells below, in drives that synthesis may use and in the
threshold that the flow uses for each kind. HB1xp67 is the only fractional drive, because hold repair uses it.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - inputs
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - clock, data, scan input and scan enable tied low
   * - ``ICGx1_ASAP7_75t_R``
     - 1
     - clock, enable and test enable tied low
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - tied low
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - tied high
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - tied low
   * - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``, ``XOR2x2_ASAP7_75t_R``
     - 1 each
     - tied low
   * - ``BUFx4_ASAP7_75t_R``, ``HB1xp67_ASAP7_75t_R``
     - 1 each
     - tied low
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - none, they feed every tied input of the cluster

The NOR2 inputs are tied high and all others low, so that the series transistors of every gate are off. Outputs
are left open. Every spare is named ``spare_<cluster>_<kind>_<number>``, such as ``spare_07_nand2_1``, and no other
cell carries the prefix ``spare_``. The gates and the tie nets are ``dont_touch``, so that repair, tie repair and
buffer removal leave them alone. The flops are not, because a ``dont_touch`` flop stops the tree builder, and their
clock pins are tied low, so that no tree reaches them and they draw no clock power. Once placement has legalized
them, the spares are fixed in place: left movable, they were drawn 10 to 25 um off their grid points toward the
edges and corners of the core by the repair after the clock tree, which moves cells that no timing holds. Every
later stage checks that each spare stands as made, with its master, its inputs on its cluster's ties, its outputs
open, ``dont_touch`` on its gates and its place fixed, and stops the flow otherwise.

A cluster therefore has 14 spare cells and 2 tie cells. At x1 drives and the smallest HB cell it covers 2.17 um2.
55 to 65 clusters then hold 880 to 1,040 cells and 119 to 141 um2, which is 0.9% to 1.0% of the 13,533 um2 of
cells of the 850 MHz grade (signoff-07). The two tie cells are shared because spares placed before tie repair
would otherwise get a tie cell on each of their 33 inputs a cluster, 1,800 to 2,150 tie cells in all.

.. list-table::
   :header-rows: 1

   * - grade
     - clusters
     - spare cells
     - spare area
     - cells of the final layout
     - share of the cell area
   * - 850 MHz
     - 60 (54 on the grid, 6 at units)
     - 960, of them 120 flops
     - 129.5 um2
     - 74,189 cells, 13,664 um2 (pnr-19)
     - 0.95%
   * - 1 GHz
     - 60 (54 on the grid, 6 at units)
     - 960, of them 120 flops
     - 129.5 um2
     - 74,258 cells, 13,701 um2 (pnr-20)
     - 0.95%

An unused spare flop is in no chain. A spare counts as unused while it carries the prefix, drives no pin or port
and, for a flop, has its clock pin on a tie cell. A spare tie counts as used once it feeds a cell other than the
spares. The stitching script leaves the unused spare flops out of the groups, the chains and the ``scan_en`` tree,
and keeps the unused spare buffers and inverters that drive nothing. The floorplan check, the targets check and the
scan shift simulation count the flops outside the chains, which must be the phase counter's two flops
(``SCAN_UNCHAINED_FLOPS``) besides the unused spares. A spare that a change puts to use, by its output or its clock,
counts as any other flop and must join a chain. The hand-off lists every spare with its master, place and cluster,
and the stagger group and clock leaf of the nearest chained flop, which a flop placed there would join.

Both grades are laid out again for release 1.2, so the M6 straps over the corridor run to 2 um from the core's west
and east edges in both grades, as in the 1 GHz grade of release 1.1 (section Speed grade at 1 GHz). The floorplan
check's corridor rule follows: the straps are sparse over the corridor, and the through-bus pins keep their M6
access. Both grades are signed off with the release bars on the new base. This base, built from the RTL and
scripts as they stand at release 1.2, is what every later metal change starts from.

The force_raw ECO of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds one bit to ``CTRL`` in the metal masks of both bases.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bit
     - domain
     - access
     - reset
     - function
   * - 0x10
     - ``CTRL``
     - [1] ``FORCE_RAW``
     - core
     - RW
     - 0, by ``rst_n``
     - every kept block leaves with its raw payload

With the bit set, a kept block's header has bit 28 at 0, W equal to R and a coded bit count of 0. Rejected records
do not change, and ``CODED_RECORDS`` does not count a raw record. The throughput does not change, because the lane
still codes the block. A record follows the value of the bit at the moment its lane chooses the payload format, at
the end of the block's coding. A write to ``CTRL`` writes both bits. With the bit at 0 the block behaves exactly
as release 1.2, so the locked bench passes on it unchanged.

The change is made as an ECO named ``force_raw``. The base's RTL and scripts stay as they are, so make still
rebuilds the base database from them. The RTL change (one register in ``txc_regs``, its read-back, and one more
term in each lane's ``done_coded``) and the test changes (an extra bench beside the locked one, and the reference
model's change) are patches in ``eco/force_raw/``, which make applies to a copy of the sources. Each grade has its
own ECO configuration.

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz grade
     - 1 GHz grade
   * - sign-off configuration
     - ``eremurus_txc_force_raw``
     - ``eremurus_txc_1g_force_raw``
   * - limits
     - the 850 MHz grade's locked limits, unchanged
     - the 1 GHz grade's locked limits, unchanged
   * - start of the ``[frozen]`` table
     - the final DEF of the grade's release 1.2 base
     - the final DEF of the grade's release 1.2 base
   * - synthesized netlist
     - the patched RTL's netlist
     - the patched RTL's netlist
   * - the ECO's own targets
     - no cell added, removed or moved
     - no cell added, removed or moved

The ``[frozen]`` table keeps the base layers (the same cells in the same places, fill included), the pins, the pin
order and the outline. Its start is a DEF because the sign-off's tools do not read the router's database.

The ECO is a scripted stage on each grade's base final database. It runs these steps:

#. Synthesize the patched RTL.
#. Compare the fan-in cones of the changed registers with the base.
#. Build the difference from spare cells in place: one spare flop for the bit, with its clock from a leaf of the
   register block's clock, spare gates for its write, reset and read-back, and one gate a lane on the format choice.
#. Route the touched nets only.
#. Repair timing and hold with spare cells and routing alone, keeping at least 6 ps of hold slack at FF.
#. Stitch the new flop into a chain of its group, next to a flop on the same clock leaf, by rewiring, and write the
   chain file again.

No cell is added, removed or moved, fill included, so the layout flow's own timing ECO, which moves fill and places
cells, is not used here. The new flop is stitched next to a flop on its own clock leaf because the hold margin is
thin. The worst hold at FF is +8.8 ps in the 850 MHz grade (signoff-07) and +9.1 ps in the 1 GHz grade
(signoff-06), at most 3.1 ps over the 6 ps goal, and a scan link from a flop behind another clock gate sees that
gate's skew. Each cluster's HB delay cell pads what is left.

``make signoff`` builds the base, signs it off, applies the ECO and signs off the ECO, in both grades.

Clock power recovery of release 1.4
-----------------------------------

Release 1.4 is a new set of base layers for both grades, from the RTL frozen at 6dfa507, in the same outline,
floorplan, grid and spare clusters. Only settings of synthesis and of the clock tree change, in each grade's
settings file (``flow/grade_850.mk``, ``flow/grade_1g.mk``). Chip integration takes it as a new revision, not as a
metal change of release 1.3, and the ECO ``force_raw`` is made again in metal alone on each new base.

Where the power is
~~~~~~~~~~~~~~~~~~

The workload's logic and clock power is the sign-off's power less its macros. On release 1.3's 850 MHz base it is
24.5 mW of 68.6 mW, and ``make clock-power`` parts it by the sign-off's power table, the final netlist and the
typical parasitics (``runs/power-01-clock-network.rst``).

.. list-table::
   :header-rows: 1

   * - part, release 1.3 at 850 MHz
     - cells
     - power
   * - ungated tree of ``clk``, with the macro clock buffers and root gates
     - 1,218 buffers, 6 to 11 levels
     - 9.27 mW
   * - functional clock gates
     - 2,606 (2,585 on ``clk``)
     - 0.99 mW
   * - leaf buffers below the gates, open 5.4% of cycles
     - 2,491
     - 0.77 mW
   * - ungated registers
     - 6,146
     - 7.54 mW
   * - registers behind gates
     - 14,831
     - 1.58 mW
   * - the rest of the logic
     - about 50,000
     - 4.36 mW

The ungated tree loads every cycle. Its 12.4 pF is the clock pins of the gates (5.67 pF), of the ungated registers
(2.87 pF), the tree's own buffer inputs (1.33 pF) and 2.50 pF of wire. Synthesis split the registers of 1,297 enables
over 2,606 gates of three to six, so one gate per enable and stagger group takes 1,291 gate pins (2.83 pF) off that
load. Of the 2,138 ungated registers with an enable, synthesis left about 1,200 bits in sets too small to gate and 257
behind late or untimed enables. The coders' valid bits (1,024) are the largest part, because each bit has a write
decode of its own, and synthesis gates such bits behind one shared gate only when it prices power. 4,008 ungated
registers (5.4 mW) load every cycle by function: the coders' state, the two through-bus stages and the lanes'
pipelines. Gating them needs the RTL, so they are left to a later revision with these figures.

The measures
~~~~~~~~~~~~

#. Synthesis puts up to 64 registers of one enable behind one gate (``-max_bits 64``) and gates sets from two bits
   (``-min_bits 2``). That gives 1,370 gates for 14,862 registers, about one gate per enable and stagger group.
#. The tree builder hangs buffers below a gate as its load needs. ``ICGx1`` stays the only gate size, so a gate
   of more than about 13 registers drives them through leaf buffers, which toggle only while the gate is open.
#. The ungated tree aims at a slew of 55 ps at the slow corner and may use ``BUFx2`` and ``BUFx3``, so that its
   smaller load takes fewer and smaller buffers (on 10 levels in the trials; the shipped 850 MHz tree took 11).
   Sign-off reads 38 ps at TT at 850 MHz and 42 ps at 1 GHz (signoff-22 and signoff-19), against the 60 ps limit.
#. Hold that a branch loses is repaired in the data path by the flow's hold repair, which never buffers a clock
   net, and those cells count in the power and in ``make hold-cost``.

The stagger structure stays as it is: the four root gates, the test clock mux, and the macro clock pins taken off
the register tree and hung early. The spare clusters stand where the same rule puts them on the new placement.
The trials (``runs/power-02-gate-merging.rst``) judged each step at the clock tree stage by the flow's own power
report on the workload's activity.

.. list-table::
   :header-rows: 1

   * - figure at 850 MHz, flow's report
     - release 1.3 (pnr-19)
     - release 1.4 (pnr-25)
   * - functional gates
     - 2,606
     - 1,370
   * - clock buffers, of them leaf buffers
     - 3,737, 3,384
     - 3,055, 2,631
   * - tree levels
     - 11
     - 11
   * - tree latency at SS
     - 405 to 426 ps
     - 466 to 492 ps
   * - logic and clock, routed, typical corner
     - 22.02 mW
     - 19.12 mW

The tree's latency grows by about 60 ps with the larger slew, and the port budgets, which count from the mean clock
arrival at the registers, follow it. The first 850 MHz build of these settings (pnr-23, not shipped) had 2,539 buffers
on 10 levels and 434 to 459 ps; ``runs/signoff-22.rst`` compares the two trees. ``doc/integration.rst`` gives the new
insertion delay for the chip's clock budget.

Targets and fallback
~~~~~~~~~~~~~~~~~~~~

Logic and clock fall by at least 10% in each grade: to at most 22.0 mW at 850 MHz and 26.2 mW at 1 GHz. Each grade
keeps its setup slack at SS in func and bist for a later metal-only ECO, at least +50 ps at 850 MHz and +25 ps at
1 GHz. Every locked limit and goal holds. The sign-off configurations of both grades and of their ECOs carry these
as goals (``logic_and_clock_power_mw`` and the two setup slacks).

Every setting is selectable by grade. ``CLOCK_POWER_RELEASE=1.3`` on make's command line gives a grade release
1.3's settings, and its base then builds with release 1.3's digests from the same commit, because unset settings
leave synthesis and the tree builder as they were.

Compact derivative in a 2:1 outline (release 1.5)
-------------------------------------------------

The next chip gives the block a slot of 216.000 x 108.000 um (23,328 um2, 2:1), 10.0% less area than the
197.15 x 131.49 um outline of releases 1.0 to 1.4. The through-bus still crosses it from west to east along the long
axis, the input stream enters on the north edge, and the output stream and ring leave on the south edge. The
derivative ``eremurus_txc_compact`` is the 850 MHz block of release 1.4 laid out again in that slot. It synthesizes
the RTL frozen at 6dfa507 with release 1.4's 850 MHz settings, so its netlist is byte for byte that of release 1.4's
850 MHz base (``make GRADE=compact netlist-identity``). Constraints, modes, clocks, scan groups, the stagger
structure, the tree settings and the spare cluster kinds are release 1.4's, and the ECO ``force_raw`` is made on its
base by the same stage and patches. ``GRADE=compact`` selects it. Its settings file ``flow/grade_compact.mk`` takes
the 850 MHz grade's file whole and adds only floorplan settings, each a setting of the same scripts whose default is
release 1.4's value, so the product's four layouts still build with their digests.

Outline
~~~~~~~

The die is 4,000 sites of 0.054 um by 400 rows of 0.27 um. With the release's core margin of 1.08 um on each side the
core is 213.84 x 105.84 um (22,633 um2). The synthesized netlist holds 10,236 um2 of cells and 2,782 um2 of macros,
57.5% of that core, and 13,366 um2 (59.1%) once the scan flops are swapped in. Layout added what it added in release
1.4, so the derivative routes at 69.7% (layout run pnr-28), against 62.7% in the product's outline. The outline and
the 59% starting utilization are set by the slot. The product keeps its 1.5:1 outline and 53%, and the floorplan check
reads each design's own figures (``DIE_WIDTH``, ``DIE_HEIGHT``, ``CORE_ASPECT``, ``CORE_UTILIZATION``) with the same
rules: the die within 0.01 um of the settings, the ratio within 0.03 and the starting utilization within two points.

Bands
~~~~~

The slot takes 23.5 um of height. The front-end band keeps 24 um, because the block buffers are 21.6 um high, and the
corridor keeps 30 um, because the 513 through-bus pins of each edge need 28.2 um on M4 and M6 at every second track.
The lane band is left with 51.84 um of the 105.84 um core, where release 1.4 had 75.33 um. The lanes' logic cannot
shrink with it, so the bands are sized from release 1.4's placed cell area by unit and the corridor band is placement
area. The table gives each unit's placed area in release 1.4's 850 MHz base (``scripts/unit_area.py`` on pnr-25's
placement, which names a cell that synthesis flattened by the unit of most of its neighbors) and the band that the
plan gives it.

.. list-table::
   :header-rows: 1

   * - unit
     - placed um2, pnr-25
     - band in the derivative
   * - input stage, classifier, mapper, order table, reject source
     - 1,962
     - front end
   * - index maps (four lanes)
     - 4,501
     - about 70% in the corridor, 15% in each of the other bands
   * - context formers
     - 366
     - corridor
   * - through-bus stages 1 and 2
     - 549
     - corridor, in their edge columns
   * - coders, bit writers, output writers, macro collars
     - 4,013
     - lanes
   * - packer, registers, ring node and crossing, BIST controller, clocks and resets
     - 681
     - lanes, in the middle of the south edge
   * - spare cells, taps, cells left unassigned
     - 365
     - by area, over all bands

The index maps and the context formers suit the corridor best: the mapper writes the maps from the north and the
formers read them from the south, so their wires run mostly up and down, while the through-bus takes 513 of the
corridor's 1,055 horizontal M4 and M6 tracks. Each band's free area is its area less the macros and their halos.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - free um2
     - planned um2
     - planned density
     - placed density, pnr-28
   * - front end
     - 24.00 um
     - 4,275
     - 2,718
     - 63.6%
     - 66.3%
   * - corridor
     - 30.00 um
     - 6,415
     - 4,188
     - 65.3%
     - 66.3%
   * - lanes
     - 51.84 um
     - 8,466
     - 5,530
     - 65.3%
     - 63.0%

The placer, which spreads the cells at a target density of 65%, put more of the index maps in the front-end band
(2,316 um2, next to the mapper) and some of the lanes' bit and output writers in the corridor, and kept every band
under the 70% bound. The floorplan check reports each band's placed density in both designs and fails the derivative
above 70% (``BAND_DENSITY_MAX``); the product has no such bound and its bands read 54.8%, 60.8% and 56.8%. The trial
global route of pnr-28 ended with no overflow, and 102 edges over the capacity that the layer adjustment leaves, all
with free tracks, against 143 in pnr-25.

No blockage reserves the bus's tracks, which the router takes as it routes the bus with the rest. On pnr-28's routed
layout the bus and the other nets together hold at most 647 of the 1,055 horizontal tracks at any of five cuts across
the corridor (``scripts/corridor_tracks.py``), so the bus was never short of tracks.

Macros and pins
~~~~~~~~~~~~~~~

A lane's context table and output buffer stacked in a column need 33.6 + 28.0 um and a halo, which the lane band no
longer holds. Each lane's two macros therefore stand side by side at the south edge (``LANE_MACROS = row``), one on
each side of its slice, with their M4 pins facing the lane's logic between them. The slices are 48 um wide
(``LANE_SLICE_WIDTH``), so 21.84 um stay free in the middle of the south edge for the packer, the ring node and the
BIST controller. Lanes 0 and 1, and lanes 2 and 3, stand back to back on their common boundary, as the columns did,
and the output buffers of lanes 1 and 2 flank the middle, where the packer reads them. The context tables of lanes
0 and 3 stand flush with the west and east edges. The floorplan script places each macro by query from the slice
bounds, and moves it by whole sites until no M5 track crosses its pins, as before.

The south pins go where no macro stands (``SOUTH_PINS = free``). The script cuts the macros, their halos and their
pin channels out of the middle half of the south edge. The output stream and the clock and test pins share the free
stretch nearest the center, and the ring pins take the nearest other stretch that holds them. The north pins, the
through-bus pins and the stage columns are placed as in the product.

Grid
~~~~

The grid keeps its straps, pitches and bump lattice. Centered on the 216 x 108 um die, the VDD lattice gives 15
positions, at x = 8, 58, 108, 158 and 208 um and y = 4, 54 and 104 um. The ten bumps of the north and south rows lie
4 um from those edges, so their 15 um pads overhang the die by 3.5 um and feed only the M9 straps inside it, at 204
feed points in all. The VSS lattice, offset by (25, 25) um, gives 8 positions at x = 33, 83, 133 and 183 um and
y = 29 and 79 um, with 154 feed points. Every point of the die then lies within 36 um of a VDD bump and 44 um of a
VSS bump. The workload draws about the same power in 10% less area, and release 1.4's drops (1.39% VDD, 1.26% VSS
at the workload, 1.60% in a shift window) leave room under the 2.4% and 3% limits, but both are measured on the
derivative's grid by the sign-off's IR check and the shift-window check.

Targets
~~~~~~~

The derivative holds every locked limit of the 850 MHz grade, with the die area goal set to the slot (23,300 to
23,330 um2), and carries release 1.4's goals on its base and its ECO: logic and clock at most 22.0 mW and setup at
SS in func and bist of at least +50 ps. Clock slew at the registers stays within 60 ps at TT, the port registers
within the plan's budget of the mean clock arrival, every band within 70% at placement, and routing ends with no
overflow and no DRC or router marker. If the slot could not be closed after three well-founded attempts, the
derivative would be reported with its best layout and the height that it needs; the first trial closed it.

Designed clock distribution (release 1.6)
-----------------------------------------

Release 1.6 builds new base layers of all three layouts from the same netlists, outlines, floorplans, grids, spare
clusters, constraints and scan groups. Only the clock stage changes, and the ECO ``force_raw`` is made again in metal
on each new base. ``CLOCK_TREE=designed`` (the default) selects the new distribution, and ``CLOCK_TREE=builder``
builds the tree builder's tree of releases 1.0 to 1.5, with which every earlier layout keeps its digests. The script
is ``flow/clock_distribution.tcl``, followed by ``flow/clock_pads.tcl``, which pads and trims it. It finds every
object by query and reports the structure level by level in the clock stage's log.

Regions and trunk
~~~~~~~~~~~~~~~~~

The core is cut into three bands, as the floorplan stacks them, and four columns that follow the lane slices: twelve
regions. In the product the columns are the four 48.75 um lane slices. In the derivative the slices are 48 um and
the 21.84 um in the middle of the south edge is split between the two middle columns, so its columns are 48, 58.92,
58.92 and 48 um wide. The bands are those of the floorplan (lanes, corridor, front end), so a region holds one kind
of logic and at most a few units.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - place
     - drives
   * - pin buffer
     - ``BUFx24``
     - at the ``clk`` pin on the south edge
     - the four column buffers
   * - column buffer
     - ``BUFx16f``
     - middle of its column, on the spine
     - the clones of the column's three regions and, in one column, the phase counter
   * - clone
     - ``ICGx4``
     - middle of its group's registers in the region
     - its pads, or its local tree's top

The spine runs east to west at the middle of the clones' heights, but never higher than 2 um under the corridor,
so the trunk's horizontal runs stay out of the corridor, whose M4 and M6 tracks the through-bus holds, and each
column buffer reaches its corridor and front-end clones on a vertical run. It lies at 72.33 um at 850 MHz, 74.09 um
at 1 GHz and 50.92 um, the corridor's bound, in the derivative. Every clone is two strong buffers below the pin. The
column buffers lie 77 to 163 um from the pin's buffer in the product (Manhattan distance), and the clones of one
column 20 to 60 um from its buffer. The trunk reaches the clones within 13 to 23 ps of
each other at the clock stage (162 to 175 ps at SS at 850 MHz, 158 to 181 ps at 1 GHz, 150 to 168 ps in the
derivative), and the pads take up the difference.

Clones
~~~~~~

Each stagger group that clocks at least 200 registers in a region gets a clone of its root gate there, with the root
gate's enable and a test enable tied low as the root gate's is. The clones keep the root gate's name with the region
appended, so the constraints' stagger clocks still start at ``u_clock_reset.g_group[k]``, and they now take the
output of every gate of the group (``constraints/inner_pins.sdc``). The root gate itself drives the group's memories
alone (section Memories' clocks). A group's registers in a region where it has
fewer than 200 join the group's nearest clone, such as the capture stage's registers of group 3 at the west edge,
which join group 3's clone in the second lane slice. The threshold keeps the smallest clone at about a tenth of the
largest: 24 clones in each product grade and 27 in the derivative, from 204 to 2,431 registers.

The root gate that synthesis keeps is an ``ICGx1``, whose slew passes 60 ps at TT above about 6.3 fF (design review
P4). A clone drives its tree's top across its region, up to twelve branch buffers and 100 um of wire, so the bar on
sizing a gate is lifted for the clones, which are ``ICGx4``. The functional gates below them keep synthesis's sizes.

Local trees and pads
~~~~~~~~~~~~~~~~~~~~

Below each clone the script builds the tree level by level from the sinks' counts, so that a register's depth
follows from how many sinks its clone has and not from where they stand. A sink stands as high as the cells between
it and its registers:

.. list-table::
   :header-rows: 1

   * - sink
     - height
     - cells below it
   * - register
     - 0
     - none
   * - functional gate with at most 8 registers within 12 um
     - 1
     - the gate
   * - larger or wider functional gate
     - 2
     - the gate and a ``BUFx12f`` beside it
   * - the test clock mux
     - 4
     - the mux, a ``BUFx16f`` and the ring's two levels

The sinks of the lowest height are cut by location into clusters of 16 registers (a ``BUFx4`` each, ``BUFx8`` where a
cluster spans more than 20 um) or 12 sinks (a ``BUFx12f``), whose inputs join the sinks of the next height, until
every sink stands at one height and at most twelve remain for the clone. Every register of a clone then lies the same
number of cells below it, two to four levels.

Every clone is padded to one target latency for the block, with the pads between the clone and its tree, so that
they are gated with the clone and move no other clone that shares its column. The first pad is a ``BUFx16f`` that
drives the tree in the clone's place, the others are ``BUFx2`` cells between the clone and it, about 25 ps each at
SS. The target is a setting of each design, the slowest clone's first build plus 15 ps of headroom, at SS with 5%
OCV on placement wires: 440 ps at 850 MHz, 433 ps at 1 GHz and 408 ps in the derivative. A clone that a later build
makes slower takes fewer pads and keeps the target. The buffers that drive registers are then sized one step up or
down where their registers stand more than 8 ps from the target, never below a ``BUFx4`` for up to 16 registers, a
``BUFx8`` for up to 32 and a ``BUFx12f`` above, so that the registers' clock slew stays within 60 ps at TT. A
``BUFx2`` goes in front of a buffer whose registers still stand more than 15 ps early.

Memories' clocks
~~~~~~~~~~~~~~~~

The sign-off compares the final netlist with the RTL, and it follows a memory's clock pin back to the clock gate of
the RTL by name, so a memory behind a clone fails it, as the first routed derivative showed (10 of its 18 memory
clock pins). Each group's root gate therefore stands at the middle of the group's memories, takes the clock from the
nearest column buffer and drives one ``BUFx8`` beside each memory, which drives that memory's clock pins. It is
padded like a clone, to the registers' target less the memories' advance of 60 ps, so that the memories capture
before the registers that feed them, as in earlier releases. Group 0's root gate serves lane 0's two memories and the
front end's two block buffers, about 50 to 90 um from it (Manhattan distance at 850 MHz), and each other group's
serves its lane's two.

Stagger enables
~~~~~~~~~~~~~~~

The phase counter's two flops hang on the column buffer nearest them, the column of the clock pin, so they are
clocked at the clones' own trunk arrival and launch the next count after the clones' edge. The enables reach the
clones as 1.25 ns paths in shift, timed with hold at SS and FF by the sign-off's shift mode. The ring clock mux stays
where it is, and the ring's tree below it is built the same way, behind a ``BUFx16f`` beside the mux, with a
``BUFx8`` at the ``ring_clk`` pin.

Targets and outcome
~~~~~~~~~~~~~~~~~~~

The targets of release 1.6 are release 1.5's sign-off, checks and goals for each design and its ECO, a mean clock
arrival at SS at least 10% under the layout replaced (at most 411 ps at 850 MHz, 377 ps at 1 GHz and 404 ps in the
derivative), register skew at SS within 40 ps over all clones, a clock network that draws no more than before,
clock slew within 60 ps at TT, shift windows under 3% with the trunk toggling in each, and three probes that move
every 10th, 7th and 13th scan flop by one to three sites and leave the trunk, the clones and every tree's levels as
they were, the clock buffers within 5% and the mean arrival within 10 ps. A design takes the new tree only where it
passes sign-off and is no worse than before in power and latency.

The 850 MHz grade and the derivative met every target but the register skew, which stays open
(``signoff/pending``). On release 1.7's layouts it is 72.4 and 78.0 ps, the clones' means lie within 19 and 26 ps of
each other, and the rest is the spread inside a clone. The 1 GHz grade missed its setup goal with the new tree and
keeps release 1.4's. The run records ``runs/pnr-32-designed-clock.rst`` and ``runs/pnr-40-input-hold.rst`` give the
figures.
