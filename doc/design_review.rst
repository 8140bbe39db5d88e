Design review
=============

The plan and each later change of the architecture are reviewed before design work, by working concrete cases
through them. Each row gives the failing case, its severity, the fix that the plan and the specification now carry,
the test or run that covers it, and the status of that test or run.

Release 1.0
-----------

The plan was reviewed against the requirements alone, and a second set of cases (S1 to S6) was worked through the
plan later. The status column gives the result on release 1.0, from sign-off run signoff-03 on layout run pnr-12
and the own checks of the same run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A lane's next block read its first context while the last block's valid bits were still set, and the last
       write of the old block set a valid bit again after the clear, so every block after the first decoded wrongly.
     - serious
     - Two valid vectors per lane selected by a block parity bit that travels with every read, the coder's word and
       every write in flight; forwarding and valid-setting match address and parity.
     - bench run ``lane_r1`` (back-to-back blocks with equal first and last contexts, two and eight colors),
       bit-exact against the model
     - passes on the RTL and both netlists (signoff-03)
   * - R2
     - A rejected block in a single-port buffer waited behind three lane records, and rejected records of 129
       words could not keep up with 128-cycle blocks.
     - serious
     - The reject source takes the packer at the next record boundary and fills a FIFO (22 words, see the plan)
       from the cycle after the block ends. The specification states 129 cycles a block for rejected blocks.
     - bench run ``rejects`` (runs of rejected blocks, and alternating rejected and eight-color blocks)
     - passes on the RTL and both netlists (signoff-03)
   * - R3
     - The stagger phase counter was clocked through its own gate and scanned, so only one group ever shifted.
     - serious
     - The counter runs on the ungated clock, is not scanned and is held at zero while ``scan_en`` is low.
     - bench run ``test_modes`` (through-bus stage pattern in shift) and the shift simulation through every chain
       on the final netlist
     - passes: bench (signoff-03), and the shift simulation of the final netlist of pnr-12
   * - R4
     - BIST started with blocks in flight, and afterwards the packer sent March patterns under real coordinates.
     - serious
     - A start is accepted only with the input held and everything idle, else busy; the datapath's control state
       is cleared when the macros are returned.
     - bench run ``bist`` (busy answer in traffic, start once idle, blocks after BIST checked, a stuck data bit
       planted in each macro in turn and reported with the macro and its first failing address, and a passing test
       once the faults are removed)
     - passes on the RTL and both netlists, the planted faults included (signoff-03)
   * - R5
     - Bumps placed from the lower-left corner left the west and south edges 50 um from any VSS bump.
     - serious
     - Each rail's lattice is placed about the die's center, VSS offset by (25, 25) um.
     - sign-off IR check with these sources, and the shift-window IR script
     - passes: functional drop 2.07% on VDD and 1.98% on VSS (signoff-03), worst shift window 2.41% (pnr-12)
   * - R6
     - Placement growth (hold buffers at 1,290 macro inputs and on shift paths) was not budgeted.
     - serious
     - About 10,000 cells of growth are budgeted; macro clock pins are clocked early; the lane count follows
       the synthesized count plus growth.
     - trial synthesis and placement counts in runs/, and the hold-buffer count after clock tree synthesis
     - done: runs/synth-01-trial.rst and runs/README.rst
   * - R7
     - A 28 um corridor held 509 pin slots for 513 pins per edge.
     - minor
     - A 30 um corridor, with M6 straps ending short of the west and east edges inside it.
     - floorplan check in CI (pin sides and layers) and pin placement of all 513 pins per edge
     - passes: floorplan check, 513 pins on each edge
   * - R8
     - A ring frame in the first cycles after the ring reset was cleared and neither answered nor forwarded.
     - minor
     - The pass-through register has no reset, so a frame that meets the reset is forwarded unanswered; the
       specification states from which edge frames are taken.
     - bench run ``reset_ring`` (a frame in every ring cycle around the release)
     - passes on the RTL and both netlists (signoff-03)
   * - S1
     - An old text record for block (5,7) could leave after a newer rejected or two-color record for the same
       coordinates, so the receiver painted old content over new.
     - serious
     - The order table holds a block whose coordinates match an older block in flight until that record has left;
       order is free only between different coordinates.
     - bench run ``same_xy``
     - passes on the RTL and both netlists (signoff-03)
   * - S2
     - A run of rejected blocks won every record boundary, so a finished lane record waited for the whole run.
     - serious
     - After each rejected record one waiting lane record goes first.
     - bench run ``rejects``
     - passes on the RTL and both netlists (signoff-03)
   * - S3
     - Stagger groups laid out as lane slices drew each shift window's current from a quarter of the die, and the
       grid was sized for the functional workload only.
     - serious
     - Groups are not physical slices; the shared units and the through-bus stages that fill each group lie across
       the die. The shift-window power is estimated from the placed netlist and the grid sized for the larger case.
     - shift-window IR script on the routed design
     - passes: shift-window check at most 2.41% (pnr-12)
   * - S4
     - ``scan_en`` works against 1.25 ns gate edges but had a 2 ns budget and case analysis in every mode, so a
       change while ``clk`` ran could shift a group once too often.
     - minor
     - The specification requires ``clk`` stopped around a change of ``scan_en``. The sign-off modes hold
       ``scan_en`` by case analysis, as the mode table states; the layout's constraints leave it free and bound it
       to one shift period.
     - layout timing with those constraints, and bench run ``test_modes``, which stops ``clk`` around each change
     - passes: layout timing and bench run (signoff-03)
   * - S5
     - A delayed core-register answer met a passing frame, or a second core access arrived during the crossing,
       and one frame was lost.
     - serious
     - A delayed answer waits for a free ring cycle, and a second core access is forwarded unchanged; both rules
       are in the specification.
     - bench run ``ring``
     - passes on the RTL and both netlists (signoff-03)
   * - S6
     - No minimum reset length was given, so a short core reset could fall between two ring edges and a write in
       the crossing executed twice.
     - serious
     - Both resets must last 8 ``ring_clk`` periods with both clocks running.
     - bench runs ``reset_core``, ``reset_ring`` and ``reset_both`` at that length
     - passes on the RTL and both netlists (signoff-03)

Speed grade at 1 GHz
--------------------

The 1 GHz grade was reviewed against the requirements, the plan, the limits of both grades and the release
records. The status column gives the result on release 1.1: layout run pnr-15 with its trials and sign-off run
signoff-06 for the 1 GHz grade, and sign-off run signoff-07 on layout run pnr-16 for the 850 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - With ``out_tready`` registered, a ready that falls at edge k while word W0 is valid still moves the packer
       to W1 at edge k, so W0 is lost. Idling a cycle after every word is safe but takes a rejected record from
       129 to 258 cycles.
     - serious
     - ``out_tready`` stays unregistered. The output could take it off the clock-gate enables (a multiplexer at D
       of the output flops, or a two-entry output buffer), but it was not needed: hold repair keeps 25 ps of setup
       margin in this grade, so the hold padding sits on the branches that need it and not on the trunk ahead of
       the enables. The RTL is unchanged.
     - the bench runs with back-pressure on ``out_tready`` (``mix``, ``framing``, ``same_xy``, the reset runs and
       ``bist``), and the grade's setup on the ``out_tready`` paths
     - passes: the bench on the RTL and both netlists (signoff-06); ``out_tready`` +75 ps in trial t6, where
       trial t5 without the margin in hold repair left +4.5 ps (record of pnr-15)
   * - G2
     - The setup miss on ``out_tready`` comes from a hold buffer and the clock gates' early clock, and the drop
       over the west column from hold cells and leaf buffers. A placed layout has neither, so it reads the path at
       least 75 ps better than it is.
     - serious
     - Both are judged after the clock tree and hold repair, from global route on.
     - the layout runs of the 1 GHz grade
     - done: trials t1 to t6 and pnr-15, each a whole layout to the final views judged by the sign-off's slack and
       electrical checks, and by its power and IR checks in t1, t3, t4 and t6
   * - G3
     - A target left open after three attempts makes the grade's sign-off OPEN, and the release bars allow
       nothing open, yet both grades were to pass them.
     - serious
     - The 850 MHz grade is released either way. The 1 GHz grade is either signed off, or released as not
       signed off with only targets that three attempts missed left open, and the README says so.
     - the release records of both grades
     - 1 GHz grade signed off with the release bars passed (signoff-06); 850 MHz grade passes under the new
       limits (signoff-07)
   * - G4
     - Both limits held hold at slack of 0 or more with 8 ps uncertainty, so a layout at +1 ps passed, while the
       chip's flat timing reads hold inside the block up to 6 ps worse.
     - serious
     - The limits of both grades hold a goal of at least 6 ps of hold slack. Release 1.0 (+8.8 ps) still passes.
     - the goals check of each grade's sign-off
     - passes: +9.1 ps at FF (signoff-06), +8.8 ps at FF (signoff-07)
   * - G5
     - The locked bench takes only its twelve named runs, the sign-off's maximum, so a mutant that survived in
       changed RTL, or a finding on new logic, could get no test.
     - serious
     - New tests go into an extra bench of the same top, which counts for the mutant and coverage checks though
       not at a release, and the README names what only it covers. The block buffers' addition is 0.85 mW at
       1 GHz (a floor of 3.53 mW), and the one-period bounds of the resets and the ring crossing follow the
       grade's period.
     - the mutant check of the 1 GHz grade's RTL, and the bounds and macro power of its sign-off
     - passes: 29 of 30 and 19 of 20 mutants and a largest bound of 1 ns (signoff-06), whose power check counts
       the block buffers with the grade's 0.85 mW. The grade's RTL is that of release 1.0, so no extra bench was
       needed.

Spare cells and the metal-only ECO
----------------------------------

The plan's section on spare cells and the metal-only ECO was reviewed against the requirements, the whole plan,
the released project and the sign-off command's notes on ECOs. Its ids are E1 to E6, because S1 to S6 name cases
of release 1.0. The status column names the run that gave each result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - With the new bit in the working RTL, a clone without the base commit in its history cannot rebuild the
       base, the equivalence check in CI compares the base's placed netlist with the changed RTL, and the base
       can no longer be signed off from the tip.
     - serious
     - The base's RTL and scripts stay as they are. The RTL and test changes are patches in ``eco/force_raw/``
       that make applies to a copy, and each grade has its own ECO configuration with its locked limits, a
       ``[frozen]`` table and the ECO's own targets.
     - ``make signoff`` from a clean checkout of release 1.3, which signs off the base and the ECO of both
       grades, and CI on the base
     - passes: ``make signoff`` of both grades from a clean checkout of release 1.3 (signoff-14 to
       signoff-17), and CI on the base
   * - E2
     - About 110 spare ``SDFHx1`` lie below no stagger gate, so the stitching script stops on them, its
       scan-enable check counts their tied enable pins as missing, and the floorplan check counts them as
       unchained flops and fails CI.
     - serious
     - Every spare carries one name prefix, which the stitching script, the chain check and the scan-enable check
       exempt with a written reason, while a spare put to use is counted. The plan no longer says that the phase
       counter holds the only flops outside the chains.
     - the floorplan check and the scan shift simulation on the release 1.2 base and on the ECO
     - passes: the floorplan check and the scan shift simulation on pnr-19 and pnr-20 (signoff-10 and
       signoff-11) and on eco-02 and eco-03 (signoff-12 and signoff-13). The first eco-03 failed the
       simulation in two chains, which the stage's fix mended
   * - E3
     - The floorplan check requires the corridor's M6 straps to end at least a stage-column width (12 um) from
       the core's edges, while the 1 GHz grade already sets 2 um and the plan extends 2 um to the 850 MHz grade.
     - serious
     - The rule and the check change together: straps sparse over the corridor, and the through-bus pins keeping
       their M6 access. A run record gives the check on both grades, and the check is seen to fail a bad input
       through make.
     - the floorplan check of both grades in CI
     - passes: ``make check-floorplan`` passes 17 of 17 rules on pnr-19 and pnr-20 and runs in CI for both
       grades, and ``make check-floorplan-bad`` fails both strap rules in both grades (``runs/signoff-12.rst``)
   * - E4
     - The worst hold at FF is +8.8 and +9.1 ps against the 6 ps goal, at a register of the block where the new
       flop lands, and a scan link from a flop behind another clock gate can start below the goal. A cluster had
       only a buffer and two inverters for padding.
     - minor
     - Each cluster holds an HB delay cell, and the new flop is stitched next to a flop on its own clock leaf.
     - the hold figures of the ECO's sign-off in both grades
     - passes: hold at FF +9.1 ps (signoff-12) and +8.7 ps (signoff-13), and +24.2 and +34.2 ps on the
       paths through the spares in the layout flow's timing
   * - E5
     - The xp sizes are barred in synthesis, so a patch would not map onto xp spares. Spares placed before tie
       repair would get a tie cell on every input, and the cell and area counts were wrong.
     - minor
     - The spares have drives that synthesis uses, and each cluster shares one tie-low and one tie-high cell. The
       plan gives 55 to 65 clusters of 16 cells, 880 to 1,040 cells and 0.9% to 1.0% of the cell area.
     - the cell counts of the release 1.2 base's sign-off
     - passes: 60 clusters, 960 spares, 129.5 um2 or 0.95% of the cell area in both grades (pnr-19 and
       pnr-20, signoff-10 and signoff-11)
   * - E6
     - The ``[frozen]`` start was named as the router's database, which the sign-off's tools do not read, so the
       frozen check cannot run and fails.
     - minor
     - The start is the grade's base final DEF.
     - the frozen check of each ECO configuration
     - passes: the frozen check of each ECO configuration, 0 changes to the base layers, pins, pin order
       and outline (signoff-12 and signoff-13)

Clock power recovery
--------------------

The plan's section on the clock power recovery of release 1.4 was reviewed against the requirements, the whole plan
and the released project's scripts, with its figures recomputed from a clean build's power table, final netlist,
parasitics and workload activity. Its ids are P1 to P4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - The measure first planned, removing the leaf buffers below the gates, acts on 0.77 mW, because those
       buffers toggle only while their gate is open (5.8% of cycles). The target needs more than that, and the
       ungated tree's 9.3 mW is loaded mostly by the clock pins of 2,610 gates and 6,146 ungated registers.
     - serious
     - Merge the gates that share an enable into one gate per enable and stagger group, gate the registers with an
       enable where that pays, and rebuild the ungated tree for its smaller load. The target is 10%.
     - the sign-off's power figures of each grade before and after, and the run record of the clock network by
       part
     - passes: logic and clock 21.41 mW at 850 MHz (24.50 in release 1.3, -12.6%, signoff-24) and 24.87 mW at
       1 GHz (29.09, -14.5%, signoff-26), with 1,370 gates for 14,862 registers; the enabled registers without a
       gate stay, and ``runs/power-02-gate-merging.rst`` gives why
   * - P2
     - The clock gating setting sits in the synthesis script that both grades share, and only the 1 GHz grade has
       a settings file, so a grade that falls back to release 1.3's tree would still build from the new netlist,
       with another placement, tree and GDS, which is neither release.
     - serious
     - Every release 1.4 setting is selectable by grade, synthesis included, and a grade that falls back builds
       with release 1.3's digests from the same commit.
     - the digests of a grade built with release 1.3's settings, and the sign-off of both grades at release 1.4
     - passes: clean checkouts of 286b221 and of the release commit 42f187f built both grades with
       ``CLOCK_POWER_RELEASE=1.3`` with release 1.3's DEF and GDS digests, and both grades and their ECOs passed
       sign-off with the release bars at release 1.4 (signoff-24 to signoff-27)
   * - P3
     - Without its leaf buffer a gated group arrives 11 to 18 ps earlier, which puts about 264 functional and 268
       shift endpoints under the 6 ps hold goal and 27 under zero at FF, and a ``BUFx4`` above each gate to
       rebalance them costs about 3.2 mW.
     - minor
     - Lost hold is repaired in the data path, never by a buffer above a gate, and those cells count in the power.
     - the hold figures and the hold cost of each grade's sign-off
     - passes: hold +8.9 ps at 850 MHz and +8.5 ps at 1 GHz, with 2,086 and 2,107 hold repair cells (0.20 and
       0.29 mW), all in data paths (signoff-24, signoff-26)
   * - P4
     - ``ICGx1`` exceeds 60 ps of slew at TT above about 6.3 fF, about ten groups lie above 6 fF (the largest at
       11.8 fF, 105 ps at TT), and synthesis, layout repair and the spare clusters allow no other gate size.
     - minor
     - A leaf buffer stays below a gate whose load needs it, or the bar is lifted for those cells with a written
       reason.
     - the clock slew check at TT
     - passes: 37.9 ps at 850 MHz and 42.0 ps at 1 GHz at TT, with 1,602 and 1,579 leaf buffers below the gates
       and the bar on gate sizes kept (signoff-24, signoff-26)

Compact derivative
------------------

The plan's section on the compact derivative of release 1.5 was reviewed against the requirements and the whole
plan, with its heights, band areas, utilization, bump positions and pin tracks recomputed from release 1.4's layout
and the macros' LEF sizes. Its ids are C1 to C5. The status gives the derivative's runs: layout run pnr-28 with
sign-off runs signoff-28 and signoff-29, and the release run signoff-30 and signoff-31 on pnr-29 and eco-12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - With 1.08 um core margins, bands of 24 + 30 + 54 um leave the lanes 52.9 um of core height, 11,316 um2
       against release 1.4's 14,899 um2, for the same eight macros, at least 9,300 registers and the packer, ring
       node and BIST controller. That band would route at about 83%, and four slices of 54 um exceed the 213.84 um
       core and leave no middle for the packer.
     - serious
     - The bands are sized from release 1.4's placed cell area by unit, none above 70% at placement. The corridor
       is placement area and takes the index maps and context formers; the lane macros stand side by side at the
       south edge in slices of 48 um, which leave 21.84 um in the middle. The floorplan check reports each band's
       density and fails the derivative above 70%.
     - the floorplan check's band densities, the trial global route, and the derivative's routed sign-off
     - passes: bands at 63.0%, 66.3% and 66.3% at placement, no global route overflow, and SIGNOFF PASS of the
       base and the ECO (pnr-28, signoff-28 and signoff-29; ``runs/pnr-28-compact-derivative.rst``)
   * - C2
     - The floorplan check held every layout to 1.5:1 and 53% starting utilization, so it would fail the
       derivative's 2:1 outline and 59% at every landing, or be loosened by hand.
     - serious
     - The check reads the outline, the starting utilization and the band bounds from each design's own settings,
       with the same rules. The product keeps its figures, and the locked limits of the derivative carry the slot
       as the die area goal. The targets check reads the outline ratio the same way.
     - the floorplan check on both designs in CI, and its bad inputs
     - passes: both designs pass the check (18 rules each); each fails the outline and starting utilization rules
       under the other's settings, and the derivative's copy with the corridor's cells moved into the lane band
       fails its band bound (``make check-floorplan-bad``); the targets check likewise misses the other's ratio
   * - C3
     - The routed utilization was given as 69%, where 15,812 um2 of cells and macros in a 22,633 um2 core is 70%.
     - minor
     - The plan says 70%.
     - the derivative's routed figures in its run record
     - passes: 69.7% at the final layout in the flow's count and 70.2% in the sign-off's (pnr-28, signoff-28)
   * - C4
     - The VDD rows at y = 4 and 104 um hold 10 of the 15 bumps, not three, and their 15 um pads overhang the die
       by 3.5 um.
     - minor
     - The plan says so, and a pad feeds only the M9 straps inside the die.
     - the bump feed points of the derivative's grid, and its IR checks
     - passes: 15 VDD bumps with 204 feed points and 8 VSS bumps with 154, every bump over a strap of its rail
       (``make GRADE=compact power-sources``); static drop 1.06% VDD and 1.19% VSS, shift windows at most 1.56%
       (signoff-28 and the shift-window check)
   * - C5
     - 24 + 30 + 54 um is the whole 108 um die, with nothing left for the 1.08 um core margins at the north and
       south edges.
     - minor
     - The bands are budgeted in the 105.84 um core: 24, 30 and 51.84 um.
     - the floorplan check's outline and band rules
     - passes: the core is 213.84 x 105.84 um and the bands lie at 1.08 to 52.92, 52.92 to 82.92 and 82.92 to
       106.92 um (pnr-28)

Designed clock distribution
---------------------------

The plan's section on the designed clock distribution of release 1.6 was reviewed against the requirements and the
whole plan, with the clones' latencies, the stability probes and the stagger enables worked through. Its ids are D1
to D3. The status gives the layouts of release 1.7: pnr-40 and eco-20 at 850 MHz and pnr-41 and eco-21 in the
derivative (``runs/pnr-40-input-hold.rst``). The design of the distribution and its trials, with the 1 GHz trial
pnr-34, which was not released, are in ``runs/pnr-32-designed-clock.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - A lane's clone (over 2,300 registers and two macros, three levels) and a shared unit's clone of about 64
       registers (one level) share a tap and arrive about 86 ps apart at SS. A delay at the tap moves both, so
       skew stays over 40 ps, a short path from the small clone into the lane loses about 40 ps of hold at FF, and
       a register of the small clone that reads the lane's output buffer sees the macro clock 26 ps late instead of
       60 ps early.
     - serious
     - Every clone is padded to one target latency, with the pad between the clone and its tree and gated with
       it. The smallest clone takes 200 registers, and smaller sets join their group's nearest clone. Each clone's
       arrival is reported.
     - the clock stage's report of every clone, the sign-off's setup and hold at SS and FF, and the memories'
       clock pins in the clock stage's log
     - passes in part: the clones' mean arrivals lie within 19 ps (850 MHz) and 26 ps (derivative) of each other
       at the clock stage, the memories lead the target latency by 65 to 73 ps at 850 MHz and 41 to 68 ps in the
       derivative, and sign-off gives setup +182.6 and +212.6 ps and hold +7.8 and +8.9 ps (signoff-46,
       signoff-53); register skew over all clones stays open at 72.4 and 78.0 ps
   * - D2
     - The tree builder added one level for register moves under 3 um in release 1.4, and three for sub-micron
       moves in release 1.5. One more level (about 43 ps at SS) in the slowest local tree either pads every other
       clone again, which moves the mean by up to 43 ps against the 10 ps limit, or leaves skew over 40 ps.
     - serious
     - The script fixes each local tree's levels and fanout from its sinks' counts and clusters every level itself.
       A change in one tree is taken up by that clone's own pad, so the target latency keeps 15 ps of headroom above
       the slowest clone's first build.
     - the three probes at the clock stage (``make clock-probes``), with their buffer counts, levels, clone
       arrivals and mean arrival
     - passes: on pnr-40 and pnr-41 the probes kept every clone and level, changed the clock buffers by -0.9% to
       +1.2% and the mean arrival by at most 0.4 ps
   * - D3
     - The phase counter at the top of the ungated clock launches the next count about 40 ps after its edge,
       while a clone sees its own edge a trunk delay later (80 to 100 ps at FF). The clone latches the next
       cycle's enable, opens one 1.25 ns cycle early in the previous group's window, and a chain that passes from
       it into an on-time clone loses a bit.
     - minor
     - The phase counter hangs on a column buffer of the trunk, the tap of the clones in its column, so it is clocked
       at the clones' own trunk arrival, and the enables are timed as 1.25 ns paths in shift, with hold at SS and FF.
     - the shift mode's setup and hold at SS and FF in the sign-off, and the scan shift simulation of every chain on
       the final netlist
     - passes: shift setup +337.2 and +375.2 ps at SS, hold at least +7.8 and +9.1 ps at SS and FF (signoff-46,
       signoff-53), and the scan shift simulation of every chain on both final netlists
