signoff-09: the 1 GHz base at commit 798279c missed the hold goal
=================================================================

``make signoff-base GRADE=1g SIGNOFF_ARGS=--record HANDOFF_RUN=pnr-18 HANDOFF_SIGNOFF_RUN=signoff-09`` ran in a fresh
clone of commit 798279c, the same commit as signoff-08, on the 1 GHz grade's first layout with spare cells (layout
run pnr-18). Every check but one passed. The goals check failed on hold:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail hold_slack_ns: 0.003542 (at least 0.006)
   SIGNOFF FAIL eremurus_txc_1g (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The miss is in capture mode at FF, from ``ring_in_data[24]`` into the ring node's input register, at +3.5 ps where
the flow's own timing of the same layout read +10.2 ps. The clock of the ring node and the data path agreed with
the flow's to 0.1 ps. The difference lies in the register from which the port's budget counts: the budget is set
at the register nearest the mean clock arrival, and the sign-off's extraction chose one 6.1 ps earlier than the
flow's ECO session. The ring inputs' registers take group 3's clock through the test clock mux in capture, so
their arrivals spread more than those of other ports. Every other figure was within its limit (setup +44.9 ps,
drop 1.77% at 80.6 mW, placed cells 74,228).

Fix
---

The flow's routed ECO now pads the ring inputs (``ring_in_*``) to 17 ps of hold in its rounds of the sign-off
modes (``ECO_PORT_HOLD_PORTS``, ``ECO_PORT_HOLD_MARGIN`` and ``ECO_PORT_HOLD_CELL`` in ``flow/flow.mk``): each end
under that margin gets a delay cell in front of its register. The margin covers the 6 ps that the two extractions
differ by on top of the 10 ps margin of the other ends. Both grades take the fix, so both bases are laid out and
signed off again from commit 0bdb51a (signoff-10 and signoff-11). Other input ports could read up to about 6 ps
less hold at sign-off than in the flow in the same way; sign-off holds them, and only the ring inputs have needed
the wider margin so far.
