Eremurus-TXC releases
=====================

Eremurus-TXC comes in two speed grades from the same RTL and in the same outline, 850 MHz and 1 GHz. Its base layers
carry 960 spare cells, and the register bit ``CTRL[1]`` (``FORCE_RAW``) is added to both grades in the metal masks
alone. Release 1.4 is a new base of both grades whose clock network draws a third less power, with that change made
again in its metal masks. Release 1.5 leaves the product as it is and adds the compact derivative
``eremurus_txc_compact``, which is the 850 MHz block of release 1.4 laid out again in the next chip's slot of 216 x
108 um, with the same change in its metal masks. Release 1.6 gives the 850 MHz grade and the derivative new base
layers with a designed clock distribution, and the 1 GHz grade stays release 1.4. Release 1.7 repairs the input
stage's hold after a framing error in the RTL, with new base layers of all three layouts and the same change in their
metal masks.

Each release's layouts were built and signed off in a fresh clone of its commit with an empty build folder, except
the 1 GHz grade of release 1.1, signed off at 55f3a29, whose layout flow is that of 41188af (``runs/signoff-06.rst``),
release 1.6, whose layouts were first signed off in the checkout that built them, and whose 850 MHz layouts were
signed off again in a fresh clone, and release 1.7, whose layouts were built and signed off in one checkout and
rebuilt with the same digests in a fresh clone of 1dc7542.
The README gives each release's commit on the main branch and the targets and results of the layouts that you
integrate, and the run records in ``runs/`` give the figures of each run. Each open item below stands under the
release whose layouts or checks it concerns, and the README lists those that hold for the layouts that you
integrate.

Release 1.7
-----------

Release 1.7, at commit 2e11172, repairs the input stage, which took one more beat after a block boundary made by a
framing error while ``HOLD_INPUT`` or the hold for equal coordinates was pending. The repair is in the RTL (commit
1938e47), so each layout was built again from synthesis with release 1.6's flow and settings: the 850 MHz grade and
the derivative with the designed clock distribution and the 1 GHz grade with release 1.4's tree, each with the ECO
``force_raw`` made again in metal. No ECO script or patch became unneeded. ``doc/layout.png``,
``doc/layout_compact.png`` and ``doc/layout_1g.png`` show the routed bases pnr-40, pnr-41 and pnr-42, drawn by
``make pnr-picture`` at 1000 pixels. ``runs/pnr-40-input-hold.rst`` gives the
fault, the runs and the figures against release 1.6.

.. list-table::
   :header-rows: 1

   * - layout
     - layout runs
     - sign-off runs
   * - 850 MHz base and ECO
     - pnr-40, eco-20
     - signoff-46 and signoff-48 with the release bars, on rows renewed by signoff-44 and signoff-45
   * - derivative's base and ECO
     - pnr-41, eco-21
     - signoff-53 and signoff-55 with the release bars, after signoff-43 failed the record alone and signoff-49
       and signoff-51 renewed the rows of base and ECO
   * - 1 GHz base and ECO
     - pnr-42, eco-22
     - signoff-57 and signoff-56 with the release bars, after signoff-52 failed the record alone and signoff-47,
       signoff-54 and signoff-50 renewed the rows of base and ECO

The layouts' figures moved by the new synthesis (823 more cells, 1.4%) more than by the repair itself. Setup at SS
rose from +106.2 to +182.6 ps at 850 MHz and from +26.3 to +32.2 ps at 1 GHz. The 850 MHz clock network draws
6.79 mW against release 1.6's 6.64 mW, still under the tree builder's 7.91 mW, and the hold repair took 2,458 cells
against 2,196.

Open items of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative's group 0 memories lead the target latency by 41 ps, not 60 ps, because one root gate serves lane
  0's memories and the front end's block buffers.
- The layouts were signed off in the checkout that built them, not in a fresh clone. A fresh clone of 1dc7542
  rebuilt all six with the same digests (``runs/pnr-40-input-hold.rst``) but ran no sign-off.

Release 1.6
-----------

Release 1.6, at commit 13f72e9, has new base layers of the 850 MHz grade and of the compact derivative with the
designed clock distribution (plan, section Designed clock distribution), from the same netlists, outlines,
floorplans, grids, spare clusters and scan groups, and the ECO ``force_raw`` made again in metal on each. The 1 GHz
grade keeps release 1.4's tree and layouts, because the designed distribution left it +18.4 ps of setup against its
+25 ps goal (``runs/pnr-32-designed-clock.rst``).

.. list-table::
   :header-rows: 1

   * - layout
     - layout runs
     - sign-off runs
   * - 850 MHz base and ECO
     - pnr-35, eco-15
     - signoff-35 and signoff-37, which wrote the record
   * - derivative's base and ECO
     - pnr-36, eco-16
     - signoff-36 and signoff-38, which wrote the record
   * - release 1.4's and 1.5's six layouts, with ``CLOCK_TREE=builder`` for the 850 MHz grade and the derivative
     - pnr-37 and eco-17 (1 GHz) in ``build/``, the other four in a fresh clone of c0d31ac, all with their recorded
       digests
     - none, since signoff-24 to signoff-31 judged the same files

The new distribution reached the registers 16% sooner at 850 MHz (382 ps at SS, against 457 ps) and 20% sooner in
the derivative (359 ps against 449 ps), its clock network draws 6.64 and 6.82 mW against 7.91 and 7.66 mW, and
three probes that moved a tenth, a seventh and a thirteenth of the scan flops by one to three sites changed no level
or clone and at most 0.5% of the clock buffers, where the tree builder had changed up to 816 buffers and three
levels. Setup at SS in func fell from +156.0 to +106.2 ps at 850 MHz and rose from +162.5 to +206.1 ps in the
derivative, and the hold repair took 2,196 and 2,111 cells against 2,086 and 2,156.

Open items of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

- Register skew over all clones at SS, measured at the clock stage on placement wires with the late OCV, is 82 ps at
  850 MHz and 68 ps in the derivative, against the 40 ps target. The clones' mean arrivals lie within 19 and 24 ps
  of each other, and the rest is the spread inside a clone: registers that join a distant clone, clusters wider
  than the leaf buffer's reach, and gates that drive their registers alone one level below a buffer's. Three
  attempts (pads alone, sizing of the buffers that drive registers, and pads in front of early ones) took it from
  104 to 76 ps at 850 MHz, and the memories' own root gates then left 82 ps. The sign-off's own clock skew figure
  reads 337 and 294 ps, against 37 and 35 ps before. By our
  reading it counts the phase counter's two flops, which hang on the trunk about 200 ps ahead of the registers as
  the plan places them, but that was not traced further. ``signoff/pending`` lists the miss.
- A fresh clone of 817a75c rebuilt all four layouts with the same digests, and signed off the 850 MHz base and ECO
  with the release bars (signoff-39 and signoff-40, ``runs/signoff-39.rst``). The derivative's release-bar run was
  not made.
- The 1 GHz grade's designed distribution missed the setup goal at the capture stage's inputs, whose registers join
  a distant clone and carry that clone's whole latency as OCV. Its mean arrival of 378 ps missed the 377 ps target
  by 1 ps, 41 ps under release 1.4's. It was not attempted again.
- The memories hang on their group's root gate, which stands between lane 0's memories and the front end's block
  buffers in group 0, so group 0's memories lead their registers by 32 ps in the derivative, not 60 ps.

Release 1.5
-----------

Release 1.5, at commit 17e87d8, adds the compact derivative for the next chip's slot. It is release 1.4's 850 MHz
netlist in the 216 x 108 um slot, with the ECO ``force_raw`` on its base (16 spare cells). The product stays release
1.4, unchanged.

.. list-table::
   :header-rows: 1

   * - layout
     - layout runs
     - sign-off runs
   * - the derivative's base
     - pnr-28, rebuilt from a clean checkout as pnr-29 with the same digests
     - signoff-28, which wrote the record, and signoff-30 with the release bars
   * - the derivative's ECO
     - eco-11, rebuilt from a clean checkout as eco-12 with the same digests
     - signoff-29, which wrote the record, and signoff-31 with the release bars
   * - release 1.4's four layouts
     - pnr-30, pnr-31, eco-13 and eco-14, with the digests of release 1.4's layouts
     - none, since signoff-24 to signoff-27 judged the same files

From the release 1.5 commit, ``make signoff`` and ``make signoff GRADE=1g`` still build release 1.4's four layouts
with their recorded digests. ``make signoff GRADE=compact`` builds the derivative's base from the RTL frozen at
6dfa507 with release 1.4's 850 MHz synthesis and clock power settings, so that its netlist is byte for byte the
850 MHz grade's (``make GRADE=compact netlist-identity``). It lays the netlist out in the slot and signs it off with
its own checks, floorplan check, hand-off and power reports, then applies the ECO and signs off the ECO's
configuration. ``make <target> GRADE=compact`` builds the derivative in ``build/compact/`` under
``signoff/eremurus_txc_compact.toml`` and the 850 MHz grade's ``design.json``. It is not a speed grade but the
850 MHz grade in another outline. Its settings file ``flow/grade_compact.mk`` includes the 850 MHz grade's whole and
adds only floorplan settings, each of which defaults to the product's value. The plan's section Compact derivative in
a 2:1 outline derives its outline, bands and grid.

``make check-floorplan`` checks the placed layout against the design's own outline, starting utilization and bands.
It covers the outline, the macros, the band densities, the corridor and its straps, pin access, the chains, the
stagger groups and the spare cells. ``make ECO=force_raw eco-worst-path`` names the worst setup path through the
ECO's spares at SS in func and bist, with its stages and the spares' distances from the logic they join
(``runs/eco-09-worst-path.rst``).

The picture of this release's derivative, the routed base pnr-28, was drawn as the product's pictures are. It has the
same bands in a 2:1 outline, with each lane's two macros side by side at the south edge and the middle of that edge
left to the packer, the ring node and the BIST controller.

Sign-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's base (``signoff/eremurus_txc_compact.toml``) and its ECO
(``signoff/eremurus_txc_compact_force_raw.toml``) are signed off by SIGNOFF PASS with the release bars in a clean
checkout of the release commit 17e87d8 (signoff-30 and signoff-31, ``runs/signoff-30.rst``). They are held to the
850 MHz grade's limits with the slot as the die area goal, and to release 1.4's goals. The own checks, the floorplan
check, the ECO's extra bench on both netlists from five start states and every hand-off view passed on the
derivative's layouts. The same checkout rebuilt release 1.4's four layouts with their recorded digests, and ran the
extra bench of both grades' ECOs from the five start states (unknown, three random starts and all ones), which
release 1.4's own release run had made from unknown values only (``eco/force_raw/testbench.rst``). The first
sign-off of the derivative in that checkout found no master copy of the locked limits to compare its lock with.
signoff-30 and signoff-31 are the runs made again with it, and their lock checks passed.

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative's floorplan reserves no tracks for the through-bus by a blockage. The router routes the bus with
  the rest, and on the routed layout the bus and the other nets hold at most 647 of the corridor's 1,055 horizontal
  M4 and M6 tracks at five cuts (``runs/pnr-28-compact-derivative.rst``).
- The derivative's clock tree is as sensitive to small register moves as the product's. Moving a tenth of the scan
  flops by under a micron changed it by up to 816 buffers and three levels. The probes stopped at the tree, and none
  was taken.

Release 1.4
-----------

Release 1.4, at commit 42f187f, has new base layers of both grades with merged clock gates and a smaller ungated
clock tree, from the same RTL, floorplan and spare clusters. The ECO ``force_raw`` is made again on each, with 16
spare cells and 38 nets in each grade.

.. list-table::
   :header-rows: 1

   * - layout
     - layout runs
     - sign-off runs
   * - 850 MHz base
     - pnr-25, rebuilt from a clean checkout as pnr-26 with the same digests
     - signoff-22, which wrote the record, and signoff-24 with the release bars
   * - 850 MHz ECO
     - eco-08, rebuilt as eco-09 with the same digests
     - signoff-23, which wrote the record, and signoff-25 with the release bars
   * - 1 GHz base
     - pnr-24, rebuilt as pnr-27 with the same digests
     - signoff-19, which wrote the record, and signoff-26 with the release bars
   * - 1 GHz ECO
     - eco-07, rebuilt as eco-10 with the same digests
     - signoff-21, which wrote the record, and signoff-27 with the release bars

Release 1.4 is the product to integrate. It is a new set of base layers, not a metal change of release 1.3. Only
settings of synthesis and of the clock tree changed (``flow/grade_850.mk``, ``flow/grade_1g.mk``), so every mask
differs from release 1.3's, while the RTL, outline, pins and function are the same. Each grade's settings file holds
its clock power settings of release 1.4, and the 1 GHz grade's also adds 25 ps of setup margin in the flow.

``make signoff`` from a clean checkout of the release 1.4 commit builds the grade's base from the RTL frozen at
6dfa507 and the layout scripts, and signs it off with its own checks, hand-off and power reports
(``make signoff-base``). It then applies the ECO to a copy of the sources and to the base's final database, and signs
off the ECO's configuration with its own checks and hand-off (``make signoff-eco``). The base's run also gives the
floorplan check, the clock power report and the hold cost, which ``make hold-cost`` reports as the count, area and
power of the hold repair cells. ``make signoff GRADE=1g`` does the same for the 1 GHz grade. Release 1.3 still builds
from its commit a46615d. From the release 1.4 commit, ``CLOCK_POWER_RELEASE=1.3`` on make's command line selects
release 1.3's synthesis and tree settings in either grade.

``make clock-power`` gives the workload's clock and register power by part, from the base's sign-off
(``runs/power-01-clock-network.rst``). ``make pnr-power POWER_STAGE=5_cts`` gives the flow's own power report of a
saved stage on the workload's activity, for judging layout trials.

The pictures of this release were drawn by ``make pnr-picture`` and reduced to 600 pixels. The 850 MHz base,
layout run pnr-25, shows the front-end band and the two block buffers on the north edge, the
through-bus corridor across the middle with its stage columns at the west and east edges, and the four lanes to the
south, whose macro columns stand back to back in pairs under the VDD bump columns. The 1 GHz base, layout run
pnr-24, was drawn the same way. It has the same floorplan, with the through-bus pins on both edges
of the corridor. The ECO layouts differ from these only in the wiring of 38 nets in each grade.

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The base of each grade (``signoff/eremurus_txc.toml``, ``signoff/eremurus_txc_1g.toml``) and the ECO ``force_raw``
on each (``signoff/eremurus_txc_force_raw.toml``, ``signoff/eremurus_txc_1g_force_raw.toml``) are signed off by
SIGNOFF PASS of the sign-off command with the release bars, in a clean checkout of the release commit 42f187f
(signoff-24 to signoff-27, ``runs/signoff-24.rst``). Every check passed at every target in all four modes at SS, TT
and FF, the record check against the rows of these layouts included. Each configuration carries release 1.4's
targets as goals, which are logic and clock power of at most 22.0 mW (26.2 mW at 1 GHz) and setup at SS in func and
bist of at least +50 ps (+25 ps). The ECO configurations add the frozen check against the base's final DEF and the
goals of no cell added, removed or moved.

The own checks (four-state reset, scan shift simulation along the hand-off chain file, targets and shift-window IR)
passed on each of the four layouts, and the floorplan check on both bases. The ECO's extra bench passed its seven
runs on the ECO's synthesized and final netlists, and every hand-off view was built and checked, the spare list
included. ``signoff/pending`` is empty for every configuration.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- The 850 MHz base's clock tree (pnr-25) has 516 more buffers and one more level than the first build of the same
  settings (pnr-23), for register moves of under 3 um that the scan enable fix brought, and draws 0.4 mW more
  (``runs/signoff-22.rst``). Making the tree builder less sensitive to such moves was not tried.
- The 1 GHz grade keeps +26.3 ps of setup at SS on the base and +25.8 ps on the ECO, against its +25 ps target. The
  worst path runs from a through-bus input, which hold repair pads until the flow's 25 ps setup margin is reached
  (``runs/signoff-18.rst``). A larger margin was not tried.
- 2,091 ungated registers of the 850 MHz base still have an enable, 1,024 of them the coders' valid bits, whose
  bits each have a write decode of their own. Synthesis gates such bits behind one shared gate only when it prices
  power, which cost 4.7% of cell area in a trial and was not taken (``runs/power-02-gate-merging.rst``). The power
  report estimates 2.1 mW for the groups that would pay. The 4,024 registers that load every cycle by function
  (5.5 mW) need the RTL, and are left to a later revision.
- The block is larger than the plan's estimate, with about 71,800 placed cells against about 52,000, within the
  size ceiling of 104,000, and with 20,977 registers (20,978 with the ECO) against the plan's 13,500.

Release 1.3
-----------

Release 1.3, at commit a46615d, is the ECO ``force_raw`` on each release 1.2 base, in metal alone. ``CTRL[1]`` is
built from 15 spare cells, and 36 nets (37 at 1 GHz) are routed again, with no cell added, removed or moved.
``runs/signoff-14.rst`` gives the figures of its layouts.

.. list-table::
   :header-rows: 1

   * - layout
     - layout runs
     - sign-off runs
   * - 850 MHz ECO on pnr-19
     - eco-02, rebuilt with pnr-21 and eco-04 from a clean checkout
     - signoff-12, and the release bars in signoff-14 to signoff-17
   * - 1 GHz ECO on pnr-20
     - eco-03, rebuilt with pnr-22 and eco-05 from a clean checkout
     - signoff-13, and the release bars in signoff-14 to signoff-17

The ECO force_raw
~~~~~~~~~~~~~~~~~

The ECO is kept in ``eco/force_raw/``. It holds the RTL patch, the reference model's patch with its tests, the
vectors and their generator, and the extra bench with its description (``eco/force_raw/testbench.rst``).
``ECO=force_raw`` on make's command line applies the patches to a copy of the sources in
``build/eco/force_raw/src`` (or ``build/1g/eco/force_raw/src``) and refuses a patch that does not apply exactly, and
the base's sources stay as they are. ``make <target> ECO=force_raw`` runs the target on the ECO's patched sources and
layout, in ``build/eco/force_raw``.

``make ECO=force_raw eco-force-raw`` is the scripted stage on the base's final database, and it writes to
``build/eco/force_raw/layout``. It synthesizes the patched RTL, compares the changed registers' fan-in cones with the
base netlist, builds the difference from spare cells found near the logic they join, and routes only the touched
nets. It then writes the final views and the chain file, compares the final netlist with the patched RTL's netlist on
random patterns, shifts every chain of the changed layout in the scan shift simulation, lists the mask layers that
differ from the base GDS, and runs the extra bench's seven runs on the ECO's synthesized and final netlists
(``make ECO=force_raw eco-force-raw-bench``). ``flow/eco_force_raw.mk`` holds its steps, and
``runs/eco-01-force-raw.rst`` and ``runs/signoff-12.rst`` record its runs.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off's equivalence checks and the ECO's own comparisons hold ``scan_en`` at 0, so the scan links of an
  ECO are judged only by the own scan shift simulation, which the ECO stage runs.

Release 1.2
-----------

Release 1.2, at commit 0bdb51a, is a new base of both grades from the same RTL. It adds 960 spare cells, the
corridor's 2 um M6 setback in both grades and the ring inputs' hold padding. Layout runs pnr-19 (850 MHz) and pnr-20
(1 GHz) were signed off with the release bars by signoff-10 and signoff-11.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- A layout rebuilt while other heavy work loaded the machine has once left global placement with another result.
  The release layouts are built one at a time on a quiet machine with 8 threads, and every such rebuild gave the
  recorded digests.

Release 1.1
-----------

Release 1.1, at commit 41188af, adds the 1 GHz grade beside the 850 MHz grade, with the same RTL and outline. The
1 GHz grade is layout run pnr-15, which passed the release bars in signoff-06. The 850 MHz grade is layout run
pnr-16, with the DEF and GDS of pnr-14, signed off by signoff-07.

``make <target> GRADE=850`` (the default) builds the 850 MHz grade in ``build/`` under ``signoff/eremurus_txc.toml``
and ``design.json``. ``make <target> GRADE=1g`` builds the 1 GHz grade in ``build/1g/`` under
``signoff/eremurus_txc_1g.toml`` and ``design_1g.json``. The grade's design file gives the core clock period, which
reaches the constraints (``constraints/grade.sdc``, with the clock and the one-period bounds on the resets and the
ring crossing), the flow, the bench's ``+period_ns`` for the power workload, and the test-mode power script. Both
grades synthesize the RTL frozen at 6dfa507. The plan's section Speed grade at 1 GHz derives the grade's budgets, and
``runs/pnr-15-one-gigahertz.rst`` gives its trials. Both limits files are locked, and both carry a goal of at least
6 ps of hold slack.

Release 1.0
-----------

Release 1.0, at commit d016582, is the 850 MHz grade with the RTL frozen at 6dfa507. Its layout run pnr-14 has the
DEF and GDS of pnr-12, and sign-off run signoff-05 passed it with the release bars.

The RTL was frozen at commit 6dfa507. A later RTL change needs a reason from a report, a review finding
or a failing test, named in its commit, and reaches a released layout only as an ECO in ``eco/``.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Two mutants of the mutant check survive in every configuration, and no access at the ports can tell them from the
  design. The bench's README gives the reasoning.
- Memory BIST power is measured from the final netlist's activity and scan capture power is only estimated, both by
  ``make handoff-power``. Neither mode has an IR map.
- The macros have typical-only Liberty and no layout in the kit, so their timing at SS and FF, their power, and
  their DRC and LVS are estimates, and the GDS holds them as empty cells.
