Runs
====

Each row is one run of the layout flow (``make pnr-floorplan`` to ``make pnr-final``) on the
synthesized netlist that it names, with 8 threads (pnr-00 with the flow's default of 4). The trial
synthesis is recorded in ``synth-01-trial.rst``. Setup and hold are the flow's own figures at the stage
reached, with the margins of ``constraints/margins.sdc``: ideal clocks at the slow corner after
placement, propagated clocks on estimated wires at both corners after the tree, and extracted wires at
both corners after detailed routing. Overflow is real overflow at global routing. The edges over the
capacity that the layer adjustment leaves are given in brackets, and every one of them still had free
tracks. Cells exclude taps, fillers and macros, and utilization is cells and macros (2,782 um2) over
the core. Runs pnr-e1 to pnr-e4 are experiments from a saved placement, kept because they decided a
setting. A record covers each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - netlist (cells)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - hold buffers (tree, route, ECO)
   * - pnr-00
     - 2026-12-22
     - 59,105
     - placement
     - +31.8
     - 0
     - not timed
     - not routed
     - not routed
     - 65,912
     - 60.9%
     - none yet
   * - pnr-01
     - 2026-12-22
     - 59,105
     - clock tree, no repair
     - +63.7
     - 0
     - -169.5
     - not routed
     - not routed
     - 67,112
     - 63.9%
     - none yet
   * - pnr-02
     - 2026-12-22
     - 59,105
     - clock tree and repair
     - +76.2
     - 0
     - -88.7
     - not routed
     - not routed
     - 70,865
     - 65.0%
     - 3,672
   * - pnr-03
     - 2026-12-22
     - 59,105
     - detailed route
     - +108.8
     - 0
     - +8.7
     - 0 (167 edges)
     - 442
     - 72,268
     - 65.4%
     - 2,895, 5,220
   * - pnr-04
     - 2026-12-23
     - 59,215
     - detailed route
     - +170.8
     - 0
     - +2.5
     - 0 (152 edges)
     - 0
     - 72,177
     - 65.2%
     - 3,207, 5,158
   * - pnr-e1
     - 2026-12-23
     - 59,215
     - clock tree and repair
     - +99.7
     - 0
     - +10.0
     - not routed
     - not routed
     - 69,614
     - 64.4%
     - 3,199
   * - pnr-e2
     - 2026-12-23
     - 59,215
     - detailed route
     - +178.6
     - 0
     - +10.3
     - 0 (153 edges)
     - 0
     - 71,064
     - 64.9%
     - 2,257, 3,987
   * - pnr-e3
     - 2026-12-23
     - 59,215
     - detailed route
     - +115.8
     - 0
     - -3.0
     - 0 (164 edges)
     - 0
     - 70,701
     - 64.9%
     - 26, 3,624
   * - pnr-e4
     - 2026-12-23
     - 59,215
     - detailed route
     - +172.4
     - 0
     - +9.1
     - 0 (157 edges)
     - 0
     - 70,621
     - 64.8%
     - 2,133, 3,544
   * - pnr-05
     - 2026-12-23
     - 59,215
     - final views
     - +166.7
     - 0
     - +13.1
     - 0 (66 edges)
     - 0
     - 73,295
     - 65.5%
     - 2,352, 3,743, 4,982
   * - pnr-06
     - 2026-12-23
     - 59,215
     - final views
     - +173.1
     - 0
     - +10.1
     - 0 (81 edges)
     - 0
     - 70,516
     - 64.9%
     - 2,073, 2,191, 2,203
   * - pnr-07
     - 2026-12-23
     - 62,372
     - final views
     - +129.5
     - 0
     - +10.1
     - 0 (182 edges)
     - 0
     - 73,824
     - 64.7%
     - 2,097, 2,247, 2,263
   * - pnr-08
     - 2026-12-23
     - 62,372
     - final views
     - +129.5
     - 0
     - +10.1
     - as pnr-07
     - 0
     - 73,844
     - 64.7%
     - 2,097, 2,247, 2,283
   * - pnr-09
     - 2026-12-23
     - 61,633
     - final views
     - +201.5
     - 0
     - +10.1
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 2,242 after the ECO
   * - pnr-10
     - 2026-12-23
     - 61,633
     - final views
     - +201.5 (routed), +88.5 (placed)
     - 0
     - +6.2 (routed), +10.1 (ECO)
     - 0 (179 edges)
     - 0
     - 73,043
     - 64.7%
     - 2,096, 2,222, ECO rounds
   * - pnr-11
     - 2026-12-23
     - 61,623
     - final views
     - +147.9 (routed), +69.4 (placed)
     - 0
     - +8.5 (routed), +10.1 (ECO)
     - 0 (147 edges)
     - 0
     - 73,220
     - 64.7%
     - 1,939, 2,081, 2,100
   * - pnr-12
     - 2026-12-23
     - 61,623
     - final views
     - as pnr-11
     - 0
     - as pnr-11
     - as pnr-11
     - 0
     - 73,220
     - 64.7%
     - as pnr-11
   * - pnr-13
     - 2026-12-23
     - 61,623
     - final views
     - as pnr-11
     - 0
     - as pnr-11
     - as pnr-11
     - 0
     - 73,220
     - 64.7%
     - as pnr-11
   * - pnr-14
     - 2026-12-23
     - 61,623
     - final views
     - as pnr-11
     - 0
     - as pnr-11
     - as pnr-11
     - 0
     - 73,220
     - 64.7%
     - as pnr-11
   * - pnr-16
     - 2026-12-23
     - 61,623
     - final views
     - as pnr-11
     - 0
     - as pnr-11
     - as pnr-11
     - 0
     - 73,220
     - 64.7%
     - as pnr-11
   * - pnr-15 (1 GHz)
     - 2026-12-23
     - 61,633
     - final views
     - +42.7 (final)
     - 0
     - +10.1 (ECO)
     - 0 (105 edges)
     - 0
     - 72,927
     - 64.8%
     - 2,027, 2,140, 2,203
   * - pnr-17
     - 2026-12-23
     - 61,623
     - final views
     - +192 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0 (17 edges)
     - 0
     - 74,155
     - 65.6%
     - 1,899, 2,094, 2,128
   * - pnr-18 (1 GHz)
     - 2026-12-23
     - 61,633
     - final views
     - +44.9 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0 (97 edges)
     - 0
     - 74,228
     - 65.8%
     - 2,013, 2,141, 2,161
   * - pnr-19
     - 2026-12-23
     - 61,623
     - final views
     - +192 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0 (17 edges)
     - 0
     - 74,189
     - 65.6%
     - 1,899, 2,094, 2,128, and 34 at the ring inputs
   * - pnr-20 (1 GHz)
     - 2026-12-23
     - 61,633
     - final views
     - +44.9 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0 (97 edges)
     - 0
     - 74,258
     - 65.8%
     - 2,013, 2,141, 2,161, and 30 at the ring inputs
   * - pnr-21
     - 2026-12-24
     - 61,623
     - final views
     - +192 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0 (17 edges)
     - 0
     - 74,189
     - 65.6%
     - 1,899, 2,094, 2,128, and 34 at the ring inputs
   * - pnr-22 (1 GHz)
     - 2026-12-24
     - 61,633
     - final views
     - +44.9 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0 (97 edges)
     - 0
     - 74,258
     - 65.8%
     - 2,013, 2,141, 2,161, and 30 at the ring inputs

What each run changed:

- pnr-00: the flow as it stood, on the functional constraints (``scan_en`` held low).
- pnr-01: the layout constraints (``constraints/flow.sdc``, ``scan_en`` free), the functional clock gates
  opened by ``scan_en``, and the port budgets read again behind the tree (`pnr-01-scan-enable-and-budgets`_).
- pnr-02: each macro's clock pins behind a buffer of their own (`pnr-02-macro-clock-load`_).
- pnr-03: hold repair with the kit's delay cells (`pnr-06-hold-buffers`_).
- pnr-04: the macros moved so that no M5 track crosses their pins (`pnr-03-context-table-drc`_).
- pnr-e1: pnr-04's placement with a clock tree of LVT buffers. Not taken.
- pnr-e2: pnr-04's floorplan with the chains ordered by clock branch. Taken into pnr-05.
- pnr-e3: pnr-e2's placement with hold repaired only from global routing on. Not taken.
- pnr-e4: pnr-e2's placement with a hold margin of 5 ps. Not taken.
- pnr-05: a buffer on every switching port (`pnr-05-port-buffers`_), on top of pnr-e2.
- pnr-06: hold repair kept to the ends under the margin (`pnr-06-hold-buffers`_). The sign-off's slack,
  electrical and clock checks on its final layout passed all but hold in shift and capture, which
  missed by up to 35.6 ps at the ring node's ports.
- pnr-07: pnr-06's flow on the netlist of the next RTL change (2,606 clock gates). Its placed netlist
  passed the equivalence check, the floorplan check and the early sign-off (SIGNOFF PARTIAL, with lock,
  placement, exceptions, constrained and sdc passed), and ``build/pnr`` holds its stages.
- pnr-08: the routed ECO repairs hold in every sign-off mode, one corner at a time
  (`pnr-08-test-mode-hold`_). It ran in a scratch folder from copies of pnr-07's routed database, with
  4 threads, through the final views. Its hold WNS is the flow's figure in every mode at both corners.
  The sign-off's slack, electrical and clock checks on its final views passed (hold +9.1 ps at FF in
  every mode).
- pnr-09: the through-bus bits interleaved among the groups and M8 at a 6 um pitch
  (`pnr-09-shift-window-ir`_), in a scratch folder with 4 threads.
- pnr-10: pnr-08's ECO and pnr-09's changes together, from synthesis to the final views in ``build/``
  with 8 threads, at commit c41ab33 with the RTL of 6dfa507. Sign-off run signoff-02 judged it
  (`signoff-02`_); signoff-01 judged pnr-07 (`signoff-01`_).
- pnr-11: each macro fed from straps of its own, the lane macro columns back to back under the VDD bump
  columns, and the outline frozen with the RTL taken as given (`pnr-11-macro-feed`_), from synthesis to the
  final views in ``build/`` with 8 threads at commit 1ba8c4c.
- pnr-12: ``make signoff`` in a fresh clone at commit f6a8aa2, which rebuilt pnr-11's flow with 8 threads.
  Its final DEF and GDS have the same SHA-256 digests as pnr-11's. Sign-off run signoff-03 judged it
  (`signoff-03`_).
- pnr-13: ``make signoff`` in a fresh clone at commit a2e9e38 (the flow of f6a8aa2) on a replaced machine,
  with 8 threads. Its final DEF and GDS have the same SHA-256 digests as pnr-11's. Sign-off run signoff-04
  and the release bars judged it (`signoff-04`_).
- pnr-14: ``make signoff`` in a fresh clone at commit d016582, the release commit, with 8 threads. Its final
  DEF and GDS have the same SHA-256 digests as pnr-11's. Sign-off run signoff-05 and the release bars judged
  it (`signoff-05`_).
- pnr-15: the 1 GHz grade, ``make signoff GRADE=1g`` in a fresh clone at commit 55f3a29, from the grade's
  own synthesis to the final views in ``build/1g`` with 8 threads, after trials t1 to t6
  (`pnr-15-one-gigahertz`_). Sign-off run signoff-06 judged it (`signoff-06`_).
- pnr-16: the 850 MHz grade, ``make signoff`` in a fresh clone at commit 41188af with 8 threads. Its final DEF
  and GDS have the same SHA-256 digests as pnr-11's. Sign-off run signoff-07 judged it under the limits that
  now hold the hold goal (`signoff-07`_).

- pnr-17: the release 1.2 base at 850 MHz as first built, ``make signoff-base`` in a fresh clone of commit 798279c:
  960 spare cells in 60 clusters placed after global placement (``flow/spares.tcl``), and the corridor's M6 straps
  2 um from the edges. Sign-off run signoff-08 passed it (`signoff-08`_).
- pnr-18: the same commit's 1 GHz base. Sign-off run signoff-09 failed it on the hold goal at a ring input
  (`signoff-09`_), which led to the ring inputs' hold padding.
- pnr-19 and pnr-20: the release 1.2 bases at 850 MHz and 1 GHz, with the ring inputs padded to 17 ps of hold, built
  in a fresh clone of commit 0bdb51a. Sign-off runs signoff-10 and signoff-11 passed them with the release bars
  (`signoff-10`_).
- eco-01: the first run of the metal-only ECO ``force_raw`` on both grades' spare bases (`eco-01-force-raw`_).
- eco-02 and eco-03: the ECO ``force_raw`` on pnr-19 and pnr-20, rebuilt with the recorded digests in the same
  checkout, judged by signoff-12 and signoff-13 (`signoff-12`_). The first eco-03 broke two scan links through hold
  buffers and failed the scan shift simulation; eco-03 is the build after the stage's fix, and eco-02 came out bit
  for bit the same.
- pnr-21, pnr-22, eco-04 and eco-05: ``make pnr-final`` and the ECO stage of both grades, one after the other, in a
  fresh clone of the release 1.3 commit a46615d, with the digests of pnr-19, pnr-20, eco-02 and eco-03. Sign-off
  runs signoff-14 to signoff-17 judged them with the release bars (`signoff-14`_).
- pnr-e5 to pnr-e10: the trials of release 1.4's clock power recovery, from synthesis to the tree in scratch
  folders (pnr-e9 and pnr-e10 routed), with gates of up to 32 and 64 registers and the tree's slew aim and small
  buffers (`power-02-gate-merging`_). pnr-e9 was taken for 850 MHz and pnr-e10 is the same settings at 1 GHz.
- pnr-23, pnr-24, eco-06 and eco-07: the release 1.4 bases and their ECOs, built in ``build/`` with the grades'
  settings files, one after the other with 8 threads. pnr-23 has the DEF and GDS of pnr-e9. Sign-off runs
  signoff-18 to signoff-21 judged them and wrote the record (`signoff-18`_). pnr-23 and eco-06 are not shipped:
  a clean-checkout build of commit 286b221 gave the same digests, and its floorplan check then failed pnr-23's
  test enable tree (`signoff-22`_).
- pnr-e11 and pnr-e12: the two 850 MHz trials of that fix, from synthesis to the routed layout (pnr-e11) and to the
  tree (pnr-e12), in scratch folders with 8 threads. pnr-e12 (the stitching takes the placer's buffers off
  ``scan_en``) was taken (`signoff-22`_).
- pnr-25 and eco-08: the shipped 850 MHz release 1.4 base and its ECO, built in ``build/`` with the flow of commit
  63ae931 and 8 threads. pnr-25's DEF after the tree stage has the digest of pnr-e12's. Sign-off runs signoff-22
  and signoff-23 judged them and wrote their record rows (`signoff-22`_).
- pnr-26, pnr-27, eco-09 and eco-10: ``make pnr-final`` and the ECO stage of both grades, one after the other with
  8 threads, in a fresh clone of the release 1.4 commit 42f187f, with the digests of pnr-25, pnr-24, eco-08 and
  eco-07; the same clone built both bases with ``CLOCK_POWER_RELEASE=1.3`` with release 1.3's digests. Sign-off runs
  signoff-24 to signoff-27 judged them with the release bars (`signoff-24`_).
- pnr-28 and eco-11: the compact derivative of release 1.5 in the 216 x 108 um slot and its ECO, built in
  ``build/compact`` with the layout scripts of commit 5b1a721 and 8 threads. Sign-off runs signoff-28 and signoff-29
  judged them and wrote their record rows (`pnr-28-compact-derivative`_).
- pnr-e13 to pnr-e16: probes of the tree builder on pnr-28's placement, in scratch folders with 8 threads, to the
  tree: the stitching's scan enable fix switched off (pnr-e13, the same placement and tree as pnr-28), and every
  10th, 7th and 13th scan flop moved by one to three sites (pnr-e14 to pnr-e16). None was taken
  (`pnr-28-compact-derivative`_).
- eco-09 and eco-10, again: the worst setup path through the spares, named by ``make ECO=force_raw eco-worst-path``
  on their layouts, and the same on eco-11 (`eco-09-worst-path`_).
- pnr-29, eco-12, pnr-30, eco-13, pnr-31 and eco-14: ``make pnr-final`` and the ECO stage of the derivative, the
  850 MHz grade and the 1 GHz grade, one after the other with 8 threads, in a fresh clone of the release 1.5 commit
  17e87d8, with the digests of pnr-28, eco-11, pnr-25, eco-08, pnr-24 and eco-07. Sign-off runs signoff-30 and
  signoff-31 judged the derivative's two with the release bars (`signoff-30`_).
- pnr-e17 to pnr-e24: trials of release 1.6's designed clock distribution at the clock stage, on a copy of the
  850 MHz grade's placed database (pnr-30's) with 8 threads, and of the 1 GHz grade and the derivative for their
  target latencies (`pnr-32-designed-clock`_).
- pnr-32, pnr-33 and pnr-34: the first routed layouts of the designed distribution at 850 MHz, in the derivative and
  at 1 GHz, judged by signoff-32 to signoff-34 with ``--only slack,clocks,electrical,power,goals``. They failed the
  clock slew at TT, and the 1 GHz grade its setup goal, which kept that grade on release 1.4's tree. The next 850 MHz
  and derivative layouts failed a scan input's hold and the memories' clocks in sign-off runs that were stopped, and
  are not kept (`pnr-32-designed-clock`_).
- pnr-35, eco-15, pnr-36 and eco-16: release 1.6's 850 MHz base and its ECO and the derivative's base and its ECO,
  built in ``build/`` with 8 threads, judged by signoff-35 to signoff-38, which wrote their record rows
  (`pnr-32-designed-clock`_). The stability probes ``make clock-probes`` ran on pnr-35 and pnr-36.
- pnr-38, eco-18, pnr-39 and eco-19: the four layouts of release 1.6 rebuilt with their digests in a fresh clone of
  817a75c, where signoff-39 and signoff-40 passed the 850 MHz base and ECO with the release bars (`signoff-39`_).
- pnr-37 and eco-17: the 1 GHz grade rebuilt with the release 1.6 flow and its default, release 1.4's tree, with
  the digests of pnr-24 and eco-07.
- pnr-40, eco-20, pnr-41, eco-21, pnr-42 and eco-22: release 1.7's layouts with the input-hold repair, the 850 MHz
  grade, the derivative and the 1 GHz grade with their ECOs, built in ``build/`` with 8 threads from the netlist of
  commit 1938e47 and release 1.6's flow (`pnr-40-input-hold`_). Sign-off runs signoff-41 to signoff-57 judged them
  and renewed their record rows. A fresh clone of commit 1dc7542 rebuilt all six with the same digests.

Record rows
-----------

``runs/signoff.csv`` holds the figures that the record check compares each configuration with. The rows of release
1.7's layouts were renewed by ``--record`` runs of the checks whose figures had moved, and the other figures of each
row are those of the run named after them:

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - sign-off runs
   * - ``eremurus_txc``
     - pnr-40, 850 MHz base of release 1.7
     - signoff-44 over signoff-35
   * - ``eremurus_txc_force_raw``
     - eco-20, 850 MHz ECO on pnr-40
     - signoff-45 over signoff-37
   * - ``eremurus_txc_1g``
     - pnr-42, 1 GHz base of release 1.7
     - signoff-47 and signoff-54 over signoff-19
   * - ``eremurus_txc_1g_force_raw``
     - eco-22, 1 GHz ECO on pnr-42
     - signoff-50 over signoff-21
   * - ``eremurus_txc_compact``
     - pnr-41, the derivative's base of release 1.7
     - signoff-49 over signoff-36
   * - ``eremurus_txc_compact_force_raw``
     - eco-21, its ECO on pnr-41
     - signoff-51 over signoff-38

The figures that no record run renewed (logic and clock power, timed endpoints, exceptions and the limits' figures)
lie within 2% of those of the release-bar runs signoff-46, signoff-48, signoff-53 and signoff-55 to signoff-57,
whose record checks passed.
Until release 1.4 the bases' rows were those of pnr-17 and pnr-15, and the ECOs' those of signoff-12 and signoff-13.
Until release 1.6 the 850 MHz rows were those of pnr-25 and eco-08 (signoff-22, signoff-23), and the derivative's
those of pnr-28 and eco-11 (signoff-28, signoff-29). Until release 1.7 the 850 MHz and derivative rows were those of
signoff-35 to signoff-38, and the 1 GHz rows those of signoff-19 and signoff-21.

.. _pnr-01-scan-enable-and-budgets: pnr-01-scan-enable-and-budgets.rst
.. _pnr-02-macro-clock-load: pnr-02-macro-clock-load.rst
.. _pnr-03-context-table-drc: pnr-03-context-table-drc.rst
.. _pnr-05-port-buffers: pnr-05-port-buffers.rst
.. _pnr-06-hold-buffers: pnr-06-hold-buffers.rst
.. _pnr-08-test-mode-hold: pnr-08-test-mode-hold.rst
.. _pnr-09-shift-window-ir: pnr-09-shift-window-ir.rst
.. _signoff-01: signoff-01.rst
.. _signoff-02: signoff-02.rst
.. _pnr-11-macro-feed: pnr-11-macro-feed.rst
.. _pnr-15-one-gigahertz: pnr-15-one-gigahertz.rst
.. _signoff-06: signoff-06.rst
.. _signoff-07: signoff-07.rst
.. _signoff-03: signoff-03.rst
.. _signoff-04: signoff-04.rst
.. _signoff-05: signoff-05.rst
.. _signoff-08: signoff-08.rst
.. _signoff-09: signoff-09.rst
.. _signoff-10: signoff-10.rst
.. _signoff-12: signoff-12.rst
.. _signoff-14: signoff-14.rst
.. _signoff-18: signoff-18.rst
.. _signoff-22: signoff-22.rst
.. _signoff-24: signoff-24.rst
.. _power-02-gate-merging: power-02-gate-merging.rst
.. _eco-01-force-raw: eco-01-force-raw.rst
.. _pnr-28-compact-derivative: pnr-28-compact-derivative.rst
.. _eco-09-worst-path: eco-09-worst-path.rst
.. _signoff-30: signoff-30.rst
.. _pnr-32-designed-clock: pnr-32-designed-clock.rst
.. _signoff-39: signoff-39.rst
.. _pnr-40-input-hold: pnr-40-input-hold.rst

Time of each stage
------------------

These are wall times of run pnr-07 with 8 threads, while other work shared the machine (synthesis from
the run before). The path that continuous integration runs, from synthesis through
placement with the floorplan check and the equivalence check of the placed netlist, took under a
minute, and the early sign-off three and a half more.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - time (s)
   * - synthesis
     - ``synth``
     - 11
   * - floorplan
     - ``pnr-floorplan``
     - 3
   * - scan flop swap
     - ``pnr-scan-swap``
     - 1
   * - power grid
     - ``pnr-pdn``
     - 1
   * - placement and stitching
     - ``pnr-place``
     - 10
   * - floorplan and scan check
     - ``check-floorplan``
     - 1
   * - equivalence of the placed netlist
     - ``equivalence``
     - 27
   * - clock tree and repair
     - ``pnr-cts``
     - 33
   * - global route and repair
     - ``pnr-global-route``
     - 14
   * - detailed route
     - ``pnr-route``
     - 17
   * - routed ECO
     - ``pnr-eco``
     - 9
   * - final views
     - ``pnr-final``
     - 9
   * - early sign-off on the placed DEF
     - ``signoff-early``
     - 205

In pnr-08, with 4 threads, ``pnr-eco`` took 140 s for its nine rounds and its eight timing sessions,
and ``pnr-picture`` took 8 s.
