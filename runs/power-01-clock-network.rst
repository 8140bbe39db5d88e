power-01: the clock network and the registers by part, release 1.3
===================================================================

This record splits the workload power of release 1.3's two bases into the parts of the clock network and the
registers, as the starting figures of the clock power recovery. It was made from the release 1.3 clean build of
commit a46615d: the final netlists and DEFs of layout runs pnr-21 (850 MHz) and pnr-22 (1 GHz), and the power
tables by instance, the typical parasitics, the workload activity and the clock groups of sign-off runs signoff-14
(850 MHz base) and signoff-16 (1 GHz base). Nothing was rebuilt. ``make clock-power`` runs
``scripts/clock_power.py`` on the grade's sign-off folder and final layout and writes ``clock_power.txt`` and
``clock_power.json`` to ``build/clock_power`` (``build/1g/clock_power`` at 1 GHz). The figures below come from
direct calls of the script on the two builds, and the macro power rests on typical-only SRAM models, so it is an
estimate.

The script follows each clock from its port through the buffers, the four stagger root gates and the test clock
mux, and parts the tree at every functional clock gate. A register belongs to a gate when its clock net is the
gate's output or a leaf buffer's below it. The parts add up to the sign-off's clock figure exactly, and the
registers to its sequential figure. The power table holds 1.6 mW less than the sign-off's total at 850 MHz (1.7 mW
at 1 GHz), because the sign-off counts the two ``fakeram7_128x64`` macros at the fixed figure of the limits. No
hold buffer sits on a clock net, and the 960 spare cells have no clock and draw no power in the table.

.. code-block:: text

   Clock network by part (mW)
     leaf buffers below functional gates         0.766
     functional gates                            0.992
     ungated tree buffers                        9.022
     stagger root gates                          0.006
     test clock mux                              0.000
     macro clock buffers                         0.240
     sum                                        11.026

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - part
     - 850 MHz (signoff-14)
     - 1 GHz (signoff-16)
   * - sign-off power, macros, clock, sequential, combinational (mW)
     - 68.63, 44.13, 11.03, 9.12, 4.36
     - 80.58, 51.48, 13.10, 10.64, 5.35
   * - functional gates (ICGx1), their power
     - 2,606 (2,585 on ``clk``, 21 on ``ring_clk``), 0.992 mW
     - 2,606, 1.158 mW
   * - share of cycles a gate is open, mean over gates and over leaf buffers
     - 5.78%, 5.35%
     - 5.74%, 5.58%
   * - leaf buffers below gates, cells, power
     - 2,491 (2,483 BUFx12, 8 BUFx8), 0.766 mW
     - 2,562 (2,560 BUFx12, 2 BUFx16f), 0.955 mW
   * - ungated tree of ``clk``: buffers
     - 1,218: 482 BUFx4, 361 BUFx8, 99 BUFx12, 276 BUFx16f
     - 1,182: 276 BUFx4, 500 BUFx8, 217 BUFx12, 189 BUFx16f
   * - its power, internal and switching (mW)
     - 9.006 (3.847, 5.158)
     - 10.681 (4.629, 6.052)
   * - buffer levels from the port to the gates, to the ungated registers
     - 6 to 9 (1,849 at 6), 8 to 11 (4,763 at 8)
     - 7 to 8 (2,541 at 7), 9 (2 at 12)
   * - wire of the ungated tree, length and capacitance
     - 18,377 um, 2.499 pF
     - 18,629 um, 2.517 pF
   * - load: functional gate clock pins
     - 2,585 pins, 5.665 pF (45.7%)
     - 2,585 pins, 5.665 pF (45.8%)
   * - load: ungated register clock pins
     - 6,032 pins, 2.873 pF (23.2%)
     - 6,032 pins, 2.880 pF (23.3%)
   * - load: tree buffer inputs; root gates, macro clock buffers and mux
     - 1.333 pF; 9 + 9 + 1 fF
     - 1.279 pF; 9 + 9 + 1 fF
   * - load of the ungated tree in all, with its wire
     - 12.39 pF
     - 12.36 pF
   * - ring clock tree: buffers, power, load
     - 29, 0.016 mW, 0.16 pF (21 gates, 114 registers)
     - 38, 0.018 mW, 0.17 pF
   * - macro clock buffers (10 BUFx8), stagger root gates (4)
     - 0.240 mW, 0.006 mW
     - 0.283 mW, 0.007 mW
   * - registers behind gates, their power
     - 14,831, 1.577 mW
     - 14,831, 1.842 mW
   * - ungated registers, their power
     - 6,146, 7.540 mW
     - 6,146, 8.797 mW
   * - gate enable nets, enable sources through buffers (each in one stagger group)
     - 1,307, 1,297 (1,294 on ``clk``)
     - 1,305, 1,297
   * - ungated registers with an enable, with a traced hold path
     - 2,138, 1,751
     - 2,139, 1,762
   * - enable groups worth a gate, their registers, net saving
     - 43, 1,682, 2.21 mW
     - 49, 1,693, 2.60 mW
   * - ungated registers that load every cycle by function, their power
     - 4,008, 5.38 mW
     - 4,007, 6.26 mW

The stagger root gates stand at buffer level 2 to 4 of the trunk. The ungated registers of the largest units are the
through-bus stages (513 each, 1.253 and 0.923 mW at 850 MHz), the coders (538 a lane, 2.33 mW in the four), the
order table (426, 0.42 mW) and the input stage (392, 0.41 mW).

Gates and enables
-----------------

The registers per gate and the gates per enable source are the same in both grades, because both grades
synthesize the same RTL with the same settings:

.. list-table::
   :header-rows: 1

   * - registers per gate
     - 3
     - 4
     - 5
     - 6
   * - gates
     - 29
     - 89
     - 540
     - 1,948

.. code-block:: text

   gates per enable source and root gate: 1: 1068, 2: 57, 3: 1, 4: 8, 5: 17, 6: 78, 7: 1, 9: 2, 11: 29, 12: 30,
   14: 1, 17: 4, 50: 1
   u_clock_reset.g_group[0].u_gate.u_icg: 586 gates, 322 enable sources
   u_clock_reset.g_group[1].u_gate.u_icg: 587 gates, 312 enable sources
   u_clock_reset.g_group[2].u_gate.u_icg: 761 gates, 333 enable sources
   u_clock_reset.g_group[3].u_gate.u_icg: 651 gates, 327 enable sources

So 1,068 enables have one gate, and 229 enables share the other 1,538 gates. One gate per enable and stagger group
leaves 1,294 gates on the core tree, 1,291 gate clock pins (2.83 pF) fewer.

Enables without a gate
----------------------

An ungated register counts as enabled when its name is that of an enable flop (``$_DFFE_``), or when its own
output returns to the cell that drives its data in a product term of that cell's Liberty function. The other
literal of that term is the hold condition, and its duty in the workload is the share of cycles the enable is
off. Registers are grouped by unit and by the net behind that literal, traced back through buffers and
inverters. The estimate for one gate per group is:

.. code-block:: text

   saving = (P_pin x n + P_tree x n x C_pin / C_tree) x off
   cost   = P_tree x C_ICG / C_tree + P_closed

Here ``P_pin`` is a register's clock pin power at the full clock rate (the median internal power of the ungated
registers whose data and output never change, 1.034 uW for SDFHx1 at 850 MHz and 1.212 uW at 1 GHz), ``P_tree``
and ``C_tree`` are the ungated tree's power and load, ``C_pin`` and ``C_ICG`` the Liberty clock pin capacitances
(0.477 and 2.191 fF), and ``P_closed`` is a gate's internal power when closed (0.306 uW at 850 MHz and 0.358 uW
at 1 GHz, the intercept of a fit of every gate's internal power against its open share). The cost leaves out
the leaf buffers that a gate of more than about 13 registers needs, which toggle only while it is open. The top
20 groups at 850 MHz (mW):

.. list-table::
   :header-rows: 1
   :widths: 30 24 8 8 10 10 10

   * - unit
     - registers
     - count
     - off
     - saving
     - cost
     - net
   * - ``g_lane[0..3].u_lane.u_coder``, two enables a lane (8 groups)
     - ``valid_bits[*][*]``
     - 128
     - 98.5%
     - 0.1741
     - 0.0019
     - 0.1722
   * - ``u_frontend.u_input_stage``
     - ``skid_q[*][*]``
     - 91
     - 99.9%
     - 0.1255
     - 0.0019
     - 0.1236
   * - ``u_frontend.u_reject_source``
     - ``need_header_q``, ``rej_data``
     - 66
     - 100.0%
     - 0.0911
     - 0.0019
     - 0.0892
   * - ``u_frontend.u_mapper``
     - ``lane_q``, ``xy_q``
     - 26
     - 99.6%
     - 0.0357
     - 0.0019
     - 0.0338
   * - ``u_frontend.u_reject_source`` (2 groups)
     - ``xy_q[*]``
     - 24
     - 100.0%
     - 0.0331
     - 0.0019
     - 0.0312
   * - ``u_frontend.u_order_table`` (7 groups of the 16)
     - ``xy_q[*]``
     - 24
     - 100.0%
     - 0.0331
     - 0.0019
     - 0.0312

At 1 GHz the same groups lead in the same order, each saving about 17% more (the valid bits 0.2021 mW a group, the
skid buffer 0.1454). The 2,138 enabled registers are mostly the coders' valid bits (1,024), the order table's
coordinates (398), the input stage (283: the skid buffer, beat data and write position) and the reject source
(118). For 387 of them (u_regs' counters, u_packer, the input stage's beat data and the lanes' small state) the
hold path runs through more than one cell or term, and the report gives no estimate. 63 groups of 69 registers
would cost more than they save.

Registers that load every cycle
-------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - 850 MHz (mW)
     - 1 GHz (mW)
   * - ``g_lane[*].u_lane.u_coder``, the four lanes
     - 1,124
     - 1.295
     - 1.519
   * - ``g_capture[*].u_stage1``
     - 513
     - 1.253
     - 1.329
   * - ``g_capture[*].u_stage2``
     - 513
     - 0.923
     - 1.164
   * - ``g_lane[*].u_lane.u_index_map``, ``u_bit_writer``, ``u_out_writer``, ``u_former``
     - 1,220
     - 1.336
     - 1.575
   * - the macro collars, the input stage and the rest
     - 638
     - 0.573
     - 0.672
   * - all
     - 4,008 (4,007 at 1 GHz)
     - 5.380
     - 6.259

These are the candidates for a later RTL revision.

Against the plan
----------------

Confirmed at 850 MHz: the sign-off's figures; 2,606 functional gates of three to six registers; about 1,300
distinct enables (1,297 sources, each inside one stagger group); 2,491 leaf buffers at 0.77 mW; a mean open share
of 5.8%, which is the mean over gates (5.35% over the leaf buffers); about 1,260 buffers at about 9.3 mW, which
holds when the 10 macro clock buffers and the root gates are counted with the 1,247 tree buffers (9.27 mW); 6,146
ungated registers drawing 7.5 mW of the registers' 9.1 mW; the gate clock pins at 2.19 fF and 5.7 pF; 2,152
ungated coder registers and 1,026 through-bus registers.

Corrected: 21 of the 2,606 gates are on the ring clock's tree, so the core tree carries 2,589 gate clock pins (2,585
functional and 4 root gates) and 6,032 of the ungated registers (2.87 pF, not 2.8 pF). Its wire is 2.50 pF, not 2.9
pF, and its buffer inputs add 1.33 pF, for 12.39 pF in all. The coders' state does not all load every cycle: 1,024
of the 2,152 ungated coder registers are the valid bits, with a hold path whose enable is off 98.5% of cycles. The
ungated registers with an enable are 2,138, not about 800, and 1,114 of them are not valid bits. At 1 GHz the tree
builder put 2,562 leaf buffers below the gates and 1,182 buffers in the core tree.

What follows for the measures
-----------------------------

Gate merging takes 1,291 gate clock pins off the core tree, 22.8% of its load, or about 2.1 mW at 850 MHz and 2.4 mW
at 1 GHz if the tree's power follows its load. Gating the 43 groups worth it saves about 2.2 mW at 850 MHz (2.6 mW
at 1 GHz), of which 1.4 mW is the coders' valid bits, and takes 0.71 pF more off the tree (0.80 pF of register pins
for 43 gate pins). Together these give a load near 8.8 pF, about 29% below today's, for the smaller tree to be
rebuilt on. The estimate of both steps (about 4.3 mW at 850 MHz and 5.0 mW at 1 GHz) exceeds the 10% targets of 2.5
and 2.9 mW before any hold repair is counted. A merged gate of 50 or more registers needs a buffer subtree below it,
and a gated group of the valid bits 128 registers, so leaf buffers stay in the plan.

Not checked: the share of cycles an enable is off rests on one literal's duty, which overstates it where a set or
clear term acts beside the hold. The tree's share is taken in proportion to clock pin capacitance and leaves out
the wire that a gate would take off. No layout was built with either measure, so hold, slew and placement are
not judged here.
