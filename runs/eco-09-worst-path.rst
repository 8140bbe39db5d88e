eco-09, eco-10 and eco-11: the worst setup path through the spares
==================================================================

The metal-only ECO ``force_raw`` costs the 850 MHz grade 92.1 ps of setup slack at SS in func and bist, from +156.0
ps on its base (pnr-26) to +63.9 ps on eco-09, and the 1 GHz grade 0.5 ps, from +26.3 ps (pnr-27) to +25.8 ps on
eco-10. eco-09 and eco-10 have the layouts of eco-08 and eco-07. The stage ``flow/eco_worst_path.tcl`` names the
worst setup path through the spares that the ECO uses. It loads the ECO's final layout with its SPEF at the slow
corner, in one session for each mode (func, then bist), takes the used spares from the ECO's spare list
(``eco_spares.txt``), and prints each stage of the path with its cell and wire delay, slews, load, fanout and the
distance to the next cell, then each spare on the path with the cells that drive it and the cells that it drives. It
ran as ``make ECO=force_raw eco-worst-path`` and ``make GRADE=1g ECO=force_raw eco-worst-path``, which write
``eco_worst_path.txt`` into the ECO's ``pnr/logs`` folder. Each session took under 10 s.

The stage times the layout's own SPEF, as the layout flow does, with the modes' constraints (35 ps uncertainty, 5%
OCV). Its slacks on these paths are 12 to 17 ps below the sign-off's, which extracts its own SPEF. The same script
on the sign-off's SPEF of each ECO gave +61.4 ps (850 MHz, the sign-off's path) and +110.7 ps (1 GHz, the sign-off's
end ``g_lane[2]...slot_words[8]``), within 3.1 ps of the sign-off. The rest of that difference was not traced. Func
and bist gave the same path in both grades, bist 0.3 ps better at 850 MHz. Delays below include the 5% late derate.
The wire delay column is the delay along the wire alone, and the wire's capacitance shows in the driving cell's
delay.

850 MHz: the read-back XOR2 on the ring read path (eco-09)
----------------------------------------------------------

The worst path of the whole design runs through a spare. It starts at ``u_ring_crossing.core_addr[1]`` and ends at
``u_ring_crossing.answer_data[1]/D``, through the ring read multiplexer of ``CTRL`` and the read-back spare
``spare_11_xor2_0`` (role gate14), with +50.9 ps in func (+51.2 ps in bist). The sign-off's own setup report of the
ECO names the same path with the same 21 stages:

.. code-block:: text

   Startpoint: u_ring_crossing.core_addr[1]$_DFFE_PP_
   Endpoint: u_ring_crossing.answer_data[1]$_DFFE_PP_
        1    1.7231    0.0223    0.0596    1.3697 ^ spare_11_xor2_0/Y (XOR2x2_ASAP7_75t_R)
                                           0.0639   slack (MET)

Its stages, with the launch clock arriving at 484.0 ps, the data at 1537.1 ps, and a required time of 1588.0 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - driver, arc
     - cell
     - delay ps
     - wire ps
     - slew in, out ps
     - load fF, fanout
     - next cell um, net um
   * - 1
     - ``u_ring_crossing.core_addr[1]$_DFFE_PP_`` CLK to QN rise
     - SDFHx2_ASAP7_75t_R
     - 120.5
     - 0.9
     - 46, 64
     - 5.56, 5
     - 7.3, 19.5
   * - 2
     - ``_064520_`` B to Y rise
     - AND2x2_ASAP7_75t_R
     - 59.5
     - 0.5
     - 65, 43
     - 4.68, 5
     - 2.9, 8.7
   * - 3
     - ``_064521_`` A to Y fall
     - INVx1_ASAP7_75t_R
     - 41.5
     - 0.7
     - 43, 52
     - 4.32, 7
     - 2.1, 5.8
   * - 4
     - ``_073758_`` C to Y fall
     - OR3x1_ASAP7_75t_R
     - 81.1
     - 0.4
     - 52, 63
     - 4.95, 7
     - 4.0, 8.7
   * - 5
     - ``_084128_`` B to Y fall
     - OR2x2_ASAP7_75t_R
     - 50.2
     - 0.1
     - 63, 15
     - 0.68, 1
     - 0.9, 0.9
   * - 6
     - ``_090839_`` B3 to Y fall
     - AO332x1_ASAP7_75t_R
     - 62.5
     - 0.1
     - 15, 21
     - 0.58, 1
     - 1.3, 1.0
   * - 7
     - ``_090840_`` A2 to Y fall
     - AO33x2_ASAP7_75t_L
     - 49.0
     - 0.0
     - 21, 21
     - 1.08, 2
     - 0.9, 0.5
   * - 8
     - ``_090841_`` A3 to Y fall
     - AO332x1_ASAP7_75t_L
     - 53.3
     - 0.2
     - 21, 23
     - 1.07, 1
     - 4.0, 3.7
   * - 9
     - ``_090842_`` A1 to Y fall
     - AO32x1_ASAP7_75t_L
     - 38.3
     - 0.1
     - 23, 21
     - 1.31, 2
     - 2.2, 1.9
   * - 10
     - ``_090843_`` A3 to Y fall
     - AO332x1_ASAP7_75t_L
     - 51.4
     - 0.1
     - 21, 22
     - 0.79, 1
     - 1.7, 1.8
   * - 11
     - ``_090844_`` A2 to Y fall
     - AO331x1_ASAP7_75t_L
     - 42.9
     - 0.0
     - 22, 18
     - 0.52, 1
     - 0.5, 0.2
   * - 12
     - ``_094257_`` A2 to Y fall
     - AO331x1_ASAP7_75t_L
     - 44.2
     - 0.1
     - 18, 20
     - 0.78, 1
     - 2.1, 1.8
   * - 13
     - ``_094258_`` A1 to Y fall
     - AO32x1_ASAP7_75t_L
     - 32.5
     - 0.0
     - 20, 15
     - 0.45, 1
     - 0.6, 0.3
   * - 14
     - ``_094259_`` B2 to Y fall
     - AO32x1_ASAP7_75t_L
     - 35.5
     - 0.0
     - 15, 18
     - 0.58, 1
     - 0.4, 0.2
   * - 15
     - ``_094260_`` B to Y fall
     - AO21x1_ASAP7_75t_L
     - 26.2
     - 0.0
     - 18, 13
     - 0.58, 1
     - 0.6, 0.5
   * - 16
     - ``_094261_`` A1 to Y fall
     - AO221x1_ASAP7_75t_L
     - 43.2
     - 0.6
     - 13, 29
     - 2.15, 1
     - 9.7, 9.8
   * - 17
     - ``spare_11_xor2_0`` A to Y rise (gate14 XOR2)
     - XOR2x2_ASAP7_75t_R
     - 59.8
     - 0.5
     - 30, 23
     - 1.84, 1
     - 8.9, 8.9
   * - 18
     - ``_094262_`` C1 to Y rise
     - OA331x2_ASAP7_75t_R
     - 60.2
     - 0.6
     - 23, 33
     - 2.43, 2
     - 6.9, 7.0
   * - 19
     - ``_094263_`` A1 to Y rise
     - OA21x2_ASAP7_75t_R
     - 39.9
     - 0.0
     - 33, 19
     - 1.09, 1
     - 0.4, 0.1
   * - 20
     - ``_094264_`` B to Y fall
     - AOI21x1_ASAP7_75t_R
     - 13.7
     - 0.0
     - 19, 29
     - 0.57, 1
     - 0.4, 0.4
   * - 21
     - ``_096773_`` B to Y fall
     - OR2x2_ASAP7_75t_R
     - 42.7
     - 0.2
     - 29, 18
     - 1.21, 1
     - 5.3, 4.6

The spare on the path and the spare that loads it:

.. list-table::
   :header-rows: 1

   * - spare (role), place
     - pin, neighbour
     - apart, net routed
   * - ``spare_11_xor2_0`` (gate14 XOR2), (87.9, 34.4) um
     - A from ``_094261_/Y`` (AO221x1, stage 16)
     - 9.7 um, 9.8 um
   * -
     - B from ``spare_11_nor2_0/Y`` (gate13, the ``CTRL`` select and FORCE_RAW)
     - 2.6 um, 2.6 um
   * -
     - Y to ``_094262_/C1`` (OA331x2, stage 18)
     - 8.9 um, 8.9 um
   * - ``spare_11_nand2_1`` (gate12 NAND2), off the path
     - B on ``_027126_``, the output of ``_064520_`` (stage 2)
     - 5.4 um, 8.7 um

Against the same path on the base, timed the same way, the data arrive 103.2 ps later. The XOR2 and the wires to and
from it take 60.9 ps. The 9.8 um wire to the spare cluster loads ``_094261_`` with 2.15 fF in place of 0.68 fF (+8.3
ps). The CTRL address decode of the read-back, ``spare_11_nand2_1``, taps ``_027126_``, the second net of the path,
which costs 11.6 ps (6.1 ps in ``_064520_`` and 5.5 ps from its slower slew in the next two stages). The XOR2 is not
unate, so a rising edge now reaches ``_094262_`` (OA331x2), whose rising arc is the slower, and the three stages
after it take 22.4 ps more.

.. list-table::
   :header-rows: 1

   * - figure
     - base (pnr-26)
     - ECO (eco-09)
   * - worst setup at SS, func and bist, sign-off
     - +156.0 ps, ``core_addr[4]`` to ``answer_data[1]``
     - +63.9 ps, ``core_addr[1]`` to ``answer_data[1]``
   * - ``core_addr[1]`` to ``answer_data[1]``, this stage's timing
     - +151.8 ps, data at 1433.9 ps
     - +50.9 ps, data at 1537.1 ps
   * - ``_056521_`` (``_094261_`` out)
     - 0.68 fF, 0.7 um, to ``_094262_``
     - 2.15 fF, 9.8 um, to the XOR2
   * - ``_027126_`` (``_064520_`` out)
     - 3.00 fF, 3.2 um, 4 loads
     - 4.68 fF, 8.7 um, 5 loads
   * - worst path from the new flop, this stage's timing; sign-off
     - none
     - +214.6 ps; +232.4 ps, to ``g_lane[0]...slot_words[8]``

What limits the path is the read multiplexer itself, which was already the base's worst path. The read-back site
``_056521_`` lies at stage 16 of 21 (the plan found one other single-net site for this register, the next net
``_056522_``), so every picosecond that the spares add comes off the worst slack. No wire is long and no drive is
weak. The cost is the XOR2 cell, the sense that it opens up and the tap on the path's second net. A later ECO of the
read-back could take the CTRL address decode from nets off this path. Where the base reads 0 at ``CTRL[1]``, which
the cone comparison must confirm, it could also build an OR from a NOR2 and an INV in place of the XOR2, so that
``_094262_`` again sees the falling edge that is the worst on the base. Neither was tried. The ECO keeps 13.9 ps
above the grade's goal of +50 ps in sign-off.

1 GHz: the new flop's long wires to the far lanes (eco-10)
----------------------------------------------------------

The worst path of the whole design does not run through the spares at 1 GHz. It is the through-bus input
``cap_in_data[488]`` to ``g_capture[488].u_stage1.q`` in both sign-offs (+26.3 and +25.8 ps, and +19.8 ps here),
with the same cells and wire delays on base and ECO. The input delay counts from the clock arrival at a reference
register near the mean arrival, which is ``g_lane[2]...d1[17]`` at 452.0 ps on the base and
``g_lane[3]...w1_word[0]`` at 452.5 ps on the ECO, and this makes the 0.45 ps. The reference most likely moved
because the new flop joins the clock's registers and shifts their mean, which was not traced further.

The worst path through the spares starts at the new flop ``spare_11_sdfh_0`` (``u_regs.force_raw``) and ends at
``g_lane[0].u_lane.u_out_writer.slot_words[2]$_DFFE_PP_/D``, through the bit buffer and lane 0's NAND2 and INV, with
+99.4 ps in func and bist. In sign-off the worst path from the same flop ends at lane 2's ``slot_words[8]`` (+113.8
ps), and lane 0's end has +116.7 ps. This stage gives lane 2's end +101.4 ps. Its stages, with the launch clock
arriving at 445.7 ps, the data at 1210.9 ps, and a required time of 1310.2 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - driver, arc
     - cell
     - delay ps
     - wire ps
     - slew in, out ps
     - load fF, fanout
     - next cell um, net um
   * - 1
     - ``spare_11_sdfh_0`` CLK to QN fall (force_raw SDFH)
     - SDFHx1_ASAP7_75t_R
     - 198.6
     - 1.5
     - 58, 205
     - 17.55, 6
     - 1.9, 88.9
   * - 2
     - ``spare_11_buf_0`` A to Y fall (bit_buffer BUF)
     - BUFx4_ASAP7_75t_R
     - 129.9
     - 19.6
     - 205, 103
     - 29.06, 2
     - 100.3, 164.6
   * - 3
     - ``spare_25_nand2_0`` B to Y rise (gate10 NAND2)
     - NAND2x1_ASAP7_75t_R
     - 46.7
     - 0.1
     - 116, 51
     - 1.37, 1
     - 0.8, 1.0
   * - 4
     - ``spare_25_inv_1`` A to Y fall (gate11 INV)
     - INVx2_ASAP7_75t_R
     - 26.5
     - 0.7
     - 51, 28
     - 3.00, 1
     - 13.9, 14.0
   * - 5
     - ``_066660_`` B to Y fall
     - OA21x2_ASAP7_75t_R
     - 44.5
     - 1.8
     - 28, 39
     - 5.01, 4
     - 13.9, 15.5
   * - 6
     - ``_077775_`` B to Y fall
     - OA211x2_ASAP7_75t_L
     - 68.9
     - 1.6
     - 39, 44
     - 6.95, 7
     - 12.0, 18.7
   * - 7
     - ``_077778_`` B to Y fall
     - OA211x2_ASAP7_75t_L
     - 63.9
     - 1.6
     - 44, 35
     - 4.46, 3
     - 15.6, 16.1
   * - 8
     - ``_077779_`` A to Y rise
     - INVx1_ASAP7_75t_SL
     - 17.5
     - 0.1
     - 35, 26
     - 1.52, 1
     - 1.2, 0.8
   * - 9
     - ``_088080_`` CI to CON fall
     - FAx1_ASAP7_75t_R
     - 27.8
     - 0.0
     - 26, 37
     - 0.69, 1
     - 0.6, 0.5
   * - 10
     - ``_088081_`` A to Y rise
     - INVx1_ASAP7_75t_SL
     - 17.9
     - 0.0
     - 37, 26
     - 1.51, 1
     - 0.5, 0.3
   * - 11
     - ``_088083_`` CI to SN rise
     - FAx1_ASAP7_75t_L
     - 95.4
     - 0.6
     - 26, 124
     - 3.03, 2
     - 10.6, 11.6

The spares on the path:

.. list-table::
   :header-rows: 1

   * - spare (role), place
     - pin, neighbour
     - apart, net routed
   * - ``spare_11_sdfh_0`` (force_raw SDFH), (88.5, 32.5) um
     - CLK from ``clkbuf_leaf_114__021619_`` (BUFx3, 15 loads)
     - 11.8 um, 23.7 um
   * -
     - D from ``spare_59_aoi22_0`` (gate3); SI from ``u_regs.hold_input`` QN
     - 17.5 um, 18.0 um; 6.8 um, 8.1 um
   * -
     - QN to the bit buffer and the read-back NOR2 (gate13)
     - 1.9 um each, one net of 88.9 um
   * -
     - QN to gate3 (AOI22) and to ``u_regs.bist_start/SI``
     - 17.5 um and 12.6 um, the same net
   * -
     - QN to the NAND2 of the two other lanes (gate8 and gate4)
     - 29.3 um and 40.0 um, the same net
   * - ``spare_11_buf_0`` (bit_buffer BUFx4), (88.5, 34.4) um
     - Y to ``spare_25_nand2_0`` (lane 0) and ``spare_40_nand2_1`` (lane 2)
     - 100.3 um and 103.3 um, one net of 164.6 um
   * - ``spare_25_nand2_0`` (gate10 NAND2), (30.6, 76.8) um
     - A from ``g_lane[0].u_lane.u_bit_writer.done_over`` QN
     - 10.7 um, 11.6 um
   * - ``spare_25_inv_1`` (gate11 INVx2), (29.8, 76.8) um
     - A from gate10; Y to ``_066660_/B`` (OA21x2, stage 5)
     - 0.8 um, 1.0 um; 13.9 um, 14.0 um

.. list-table::
   :header-rows: 1

   * - figure
     - base (pnr-27)
     - ECO (eco-10)
   * - worst setup at SS, func and bist, sign-off
     - +26.3 ps, ``cap_in_data[488]``
     - +25.8 ps, ``cap_in_data[488]``
   * - worst path through the spares, sign-off
     - none
     - +113.8 ps, to ``g_lane[2]...slot_words[8]``
   * - end ``g_lane[2]...slot_words[8]``, sign-off
     - +249.8 ps
     - +113.8 ps
   * - end ``g_lane[0]...slot_words[2]``, sign-off; this stage's timing
     - +208.2 ps; +192.1 ps
     - +116.7 ps; +99.4 ps

What limits the path is the drive of two spares over long wires. The new flop is an ``SDFHx1`` on the register
block's clock leaf, and its QN drives one net of 88.9 um and 17.6 fF to six loads, with 198.6 ps from the clock and
a 205 ps slew. The single ``BUFx4`` then drives 164.6 um of wire and 29.1 fF to the far lanes 0 and 2, which lie 100
and 103 um away on either side of the register block, with 129.9 ps in the buffer and 19.6 ps along the wire. The
four spares' cells take 401.7 ps of the 765.2 ps path, and the data reach the end 292 ps later than on the path from
the lane's own ``done_over`` flop on the base. A later ECO could put the two near lanes, gate3 and the scan
successor behind a second buffer, so that the flop's QN drives only buffers and the read-back NOR2, and give each far
lane a buffer of its own in a spare cluster on its side. The path keeps 88 ps more than the grade's worst path, so
this grade needs neither now.

Compact derivative: the same read-back XOR2 (eco-11)
---------------------------------------------------

On the compact derivative, the ECO costs 67.5 ps of setup at SS in func and bist, from +162.5 ps on its base
(pnr-28, signoff-28) to +95.0 ps on eco-11 (signoff-29), which keeps 45 ps over the +50 ps goal. The worst path is
the 850 MHz grade's: from ``u_ring_crossing.core_addr[4]`` to ``u_ring_crossing.answer_data[1]/D`` through the ring
read multiplexer and the read-back spare ``spare_56_xor2_0`` (role gate14), in sign-off and in this stage, which
gives +85.8 ps in func and +86.6 ps in bist (``make GRADE=compact ECO=force_raw eco-worst-path``). Its stages, with
the launch clock at 487.6 ps, the data at 1507.3 ps and a required time of 1593.2 ps (cell and wire delay in ps,
then the distance to the next cell in um):

.. code-block:: text

    no driver pin (input -> output)                         master                spare          cell  wire  next
     1 u_ring_crossing.core_addr[4]$_DFFE_PP_/CLK->QN v    SDFHx1_ASAP7_75t_R    -             100.9   0.0   0.8
     2 _064273_/A->Y ^                                     INVx1_ASAP7_75t_R     -              20.1   0.0   0.3
     3 _064508_/B->Y ^                                     AND4x1_ASAP7_75t_R    -              61.3   0.1   1.0
     4 _064509_/A->Y v                                     INVx1_ASAP7_75t_R     -              39.6   0.2   0.7
     5 _073758_/A->Y v                                     OR3x1_ASAP7_75t_R     -              75.3   0.1   0.5
     6 _084128_/B->Y v                                     OR2x2_ASAP7_75t_R     -              47.5   0.0   0.3
     7 _090839_/B3->Y v                                    AO332x1_ASAP7_75t_R   -              61.1   0.0   0.5
     8 _090840_/A2->Y v                                    AO33x2_ASAP7_75t_R    -              65.6   0.1   0.6
     9 _090841_/A3->Y v                                    AO332x1_ASAP7_75t_L   -              50.2   0.0   0.7
    10 _090842_/A3->Y v                                    AO32x1_ASAP7_75t_SL   -              32.0   0.0   0.5
    11 _090843_/A3->Y v                                    AO332x1_ASAP7_75t_L   -              49.8   0.0   0.6
    12 _090844_/A2->Y v                                    AO331x1_ASAP7_75t_L   -              42.8   0.0   0.4
    13 _094257_/A2->Y v                                    AO331x1_ASAP7_75t_L   -              42.6   0.0   0.3
    14 _094258_/A3->Y v                                    AO32x1_ASAP7_75t_R    -              48.2   0.0   0.3
    15 _094259_/B2->Y v                                    AO32x1_ASAP7_75t_L    -              36.0   0.0   0.4
    16 _094260_/B->Y v                                     AO21x1_ASAP7_75t_L    -              25.8   0.0   0.3
    17 _094261_/A1->Y v                                    AO221x1_ASAP7_75t_L   -              42.3   0.5   8.6
    18 spare_56_xor2_0/A->Y ^                              XOR2x2_ASAP7_75t_R    gate14:XOR2    59.4   0.5   8.1
    19 _094262_/C1->Y ^                                    OA331x1_ASAP7_75t_L   -              43.2   0.1   0.5
    20 _094263_/A2->Y ^                                    OA21x2_ASAP7_75t_L    -              29.0   0.0   0.4
    21 _094264_/B->Y v                                     AOI21x1_ASAP7_75t_R   -              13.1   0.0   0.4
    22 _096773_/B->Y v                                     OR2x2_ASAP7_75t_L     -              31.8   0.0   0.6

The spare stands at (139.0, 28.8) um, 8.6 um from ``_094261_``, which drives it over 8.4 um of wire, and 8.1 um
from ``_094262_``, which it drives over 8.7 um. The decode of the ``CTRL`` address for the read-back taps no net of
this path, so the path's second net keeps its base load. The XOR2 cell takes 59.4 ps and its wires 1.0 ps, and the
rising edge that it passes into ``_094262_`` (an ``OA331x1`` here) costs the stages after it less than in eco-09. The
next paths through the spares start at the new flop and end at lane 0's and lane 1's ``slot_words``, with +169 ps and
more. What limits the path is again the read multiplexer, the base's own worst path, with the read-back spliced in
late.

Checks and what was not run
---------------------------

The stage failed, with a ``FAIL`` line and a non-zero exit, on each bad input tried on eco-09's layout: a spare list
that names an instance the layout lacks (``make ECO=force_raw eco-worst-path-bad``), an unused spare, an empty list,
a missing list, a missing SPEF, a SPEF cut short, the base's SPEF (no parasitics on the XOR2's output), and a layout
cut short:

.. code-block:: text

   worst-path func slow: FAIL: the spare list .../bad/eco_spares.txt names spare_missing, which is not in the layout

Only the slow corner and the func and bist modes were timed, and only setup. The NOR2 and INV read-back and the
second buffer are proposals whose slack was not computed.
