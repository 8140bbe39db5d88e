Eremurus-TXC design plan
========================

Eremurus-TXC is the lossless text-region encoder of a remote-desktop host offload chip. It receives screen content
as 16x16 blocks of 32-bit pixels, keeps the blocks that have at most eight colors, and codes each of them as a
palette and a stream of 3-bit palette indices with an adaptive binary arithmetic coder. Blocks with more colors go
back, tagged, to the chip's other encoder. The block is implemented flat in ASAP7 at 850 MHz with staggered-clock
scan. What is visible at the ports and registers is specified in the interface document; this plan gives the
structure behind it, the floorplan and clocking, and the derivation of the main sizes and margins.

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
at zero while ``scan_en`` is low, so that shift always starts with group 0. Its two flops and the unused spare flops
are the only ones outside the chains. In func, capture and bist the four gates are open.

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

Memory BIST runs March C- on all ten macros at 850 MHz, started and read through the ring. A start is accepted only
when the input is held off and the buffers, lanes, slots and packer are idle, and the datapath's control state is
cleared when the macros are returned.

Spare cells
-----------

From release 1.2 on, both grades carry spare cells in their base layers, so that a late functional change can be
made in the metal masks alone. A flow stage of its own places them after global placement and before the clock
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
     - 74,189 cells, 13,664 um2
     - 0.95%
   * - 1 GHz
     - 60 (54 on the grid, 6 at units)
     - 960, of them 120 flops
     - 129.5 um2
     - 74,258 cells, 13,701 um2
     - 0.95%

An unused spare flop is in no chain. A spare counts as unused while it carries the prefix, drives no pin or port
and, for a flop, has its clock pin on a tie cell. A spare tie counts as used once it feeds a cell other than the
spares. The stitching script leaves the unused spare flops out of the groups, the chains and the ``scan_en`` tree,
and keeps the unused spare buffers and inverters that drive nothing. The floorplan check, the targets check and the
scan shift simulation count the flops outside the chains, which must be the phase counter's two flops
(``SCAN_UNCHAINED_FLOPS``) besides the unused spares. A spare that a change puts to use, by its output or its clock,
counts as any other flop and must join a chain. The hand-off lists every spare with its master, place and cluster,
and the stagger group and clock leaf of the nearest chained flop, which a flop placed there would join.
