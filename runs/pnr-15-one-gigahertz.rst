pnr-15: the 1 GHz speed grade
=============================

The 1 GHz grade (``GRADE=1g``) builds the same RTL with the core clock at 1.000 ns in place of 1.176 ns, in the
same outline. Its limits are those of release 1.0 with the 1 GHz period, 0.85 mW added to each block buffer
in place of 0.8 mW, and the goal of at least 6 ps hold slack that both grades now carry.

Each trial below is a whole layout, from the grade's own synthesis to the final views, with 8 threads, and
was judged by the sign-off command's ``slack`` and ``electrical`` checks (and ``power`` and ``ir`` where
given), each on an output folder of its own. The synthesized netlist (61,643 cells) is the same in every
trial. The layout flow takes about 2.5 minutes from synthesis to the final views on this machine; each
trial's sign-off checks took 4 minutes for timing and 15 for power and drop.

.. list-table:: Trials on the 1 GHz grade (figures of sign-off: setup at SS, hold at FF, drop per rail)
   :header-rows: 1

   * - trial
     - change against the one before
     - setup (ps)
     - hold (ps)
     - electrical
     - drop VDD / VSS
   * - t1
     - release 1.0's flow at 1.000 ns
     - +7.3
     - +9.3
     - 2 pins over the 320 ps slew limit
     - 2.31% / 2.22% at 80.0 mW
   * - t2
     - setup margin 25 ps
     - +35.8
     - +8.6
     - 2 pins over (0.326 ns)
     - not run
   * - t3
     - slew repair with a 10% margin after each ECO round's hold repair
     - +35.8
     - +8.6
     - pass
     - 2.32% / 2.22% at 80.1 mW
   * - t4
     - corridor M6 straps to 2 um from the edges, in place of 16 um
     - +11.6
     - +9.1
     - pass
     - 1.60% / 1.59% at 80.1 mW
   * - t5
     - setup margin 40 ps in place of 25
     - +4.5
     - +8.6
     - pass
     - not run
   * - t6
     - setup margin 25 ps; hold repair keeps the setup margin
     - +47.2
     - +9.1
     - pass
     - 1.64% / 1.62% at 80.2 mW

Setup at the ports
------------------

The worst path of t1, t4 and t5 runs from ``out_tready`` (590 ps input budget, counted from the mean clock
arrival at the registers) into the packer's skid register and the enables of the clock gates of its output
registers. In t5 it reads, at SS::

   0.5900  1.0319  input external delay
   0.0408  1.0746  input4658/Y (HB1xp67)      input buffer, sized into a delay cell by hold repair
   0.0085  1.0831  _063528_/Y (INVx3)
   0.0202  1.1033  _064005_/Y (AND2x4)
   0.0589  1.1622  hold8103/Y (HB2xp67)       hold buffer on the trunk
   0.0133  1.1754  rebuffer8057/Y (INVx2)
   0.0251  1.2006  remap5835/Y (AND2x4)
           1.2036  clockgate$_70/ENA           required 1.2081 (ICG setup 68 ps), slack +4.5 ps

Of the 172 ps from the port to the enable, 100 ps are hold padding on the trunk that every branch of the input
shares. The padding is needed by the packer's output and skid registers: at FF their clock arrives 37 ps after
the mean arrival that the port's minimum delay of 0 counts from, so their paths from the port need about 50 ps.
The clock gates, clocked earlier, need little. Hold repair put the delay where it cures most ends at once and
took the enables' setup slack for it, down to the 0 ps that it kept by default. The setup margin of t2 and t5
binds the setup repair alone, which cannot take hold padding back, so t5's larger margin did not help.

In t6 hold repair keeps the same 25 ps setup margin as the setup repair (``repair_hold`` in
``flow/setup.tcl``), so it pads the registers' own branches. ``out_tready``'s worst setup became +75 ps (skid
register +91 ps), and the worst setup path of the grade is now the through-bus input ``cap_in_data`` into stage 1,
+47 ps. Hold stayed +9.1 ps at FF, with 2,203 hold buffers in place of 2,208.

The RTL was therefore not changed for the grade: ``out_tready`` still reaches only the enables of the output
registers and the skid register's logic, as in release 1.0, and both grades come from the RTL frozen at
6dfa507. A two-entry output buffer or a load through a multiplexer at D, which would change the
microarchitecture and need a review, was not needed.

The other register paths that the 1.0 reports pointed to (the coder's ``row_q``, the bit writer's ``low``, the
output writer's ``slot_words``, the ring counter's carry, the classifier's ``pixel0_q``) met with more than the
ports' slack in every trial: at SS the worst register-to-register path of t6 has over 47 ps.

Slew after hold repair
----------------------

In t1 the ECO's hold repair in shift mode sized ``load_slew5377``, the buffer that drives a scan input along
26 um of the south edge to the first flop of its chain at the die's south-west corner, from BUFx5 down to
HB1xp67: 0.43 ns of slew at SS against Liberty's 320 ps. The flow's slew repair had run before, not after, the
hold repair. Each ECO round now repairs slew and load after its hold repair (``flow/eco.tcl``). Without a
margin, t2 still left 0.326 ns at sign-off, whose extraction reads that wire slightly slower than the flow's;
with a margin of 10% of the limit (``ECO_SLEW_MARGIN``), t3 and later passed.

Drop over the stage-1 column
----------------------------

The worst drop of t1 and t3 lies in the stage-1 column of the through-bus at the west edge, as in release 1.0,
grown with the power from 2.07% at 68.7 mW to 2.31% at 80.0 mW, against 2.4%. Inside the corridor, the M6
straps that are kept (one set in three) stopped 16 um short of the core's west and east edges, so that the
column's current climbed through the thin M5 straps to the M6 straps outside the corridor. The through-bus
pins lie on every second M4 and M6 track at the die edge, and the core starts 1.08 um inside it. With the kept
M6 straps running to 2 um from the core's edge (t4), a pin under a strap reaches the lower layers within 3 um
of the die edge, the router left no marker, and the drop fell to 1.60% / 1.59%. In t6 it is 1.64% / 1.62%,
still at the west column (VDD at x = 3.3 um, y = 90.5 um), with 0.76% of margin.

Setting for the grade
---------------------

``flow/grade_1g.mk`` holds the grade's two settings: a setup margin of 25 ps and the 2 um setback of the
corridor's M6 straps. The two flow changes, slew repair after hold repair and hold repair within the setup
margin, apply to both grades. With the 850 MHz grade's margin of 0 ps and nothing over the slew limit there,
they leave its layout unchanged: its DEF and GDS still have the SHA-256 digests of pnr-11 to pnr-14
(f8751446... and 062f6ef6...), checked after each change. The 850 MHz grade keeps the 16 um setback, which
its released layout was signed off with.

pnr-15 is t6's settings built by ``make signoff GRADE=1g`` in a fresh clone of the commit that holds them; the
sign-off run on it is signoff-06.
