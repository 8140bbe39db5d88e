ci-01: the 1 GHz stage of CI on its own layout
==============================================

Until commit 49cd1b9, ``make ci`` started the 1 GHz grade's stage as a nested make from inside the 850 MHz make.
The flow's settings are exported with ``?=``, so the nested make kept the 850 MHz values of ``PNR_RESULTS``,
``SETUP_MARGIN`` and ``PDN_M6_CORRIDOR_SETBACK``. After ``.ci/run`` in a fresh clone of d2a17f2, ``build/1g`` held
the folders of synthesis, equivalence and sign-off but no ``pnr``: the 1 GHz grade's floorplan check, equivalence
and early sign-off had run on the 850 MHz placement in ``build/pnr``, and the README's statement that CI checks the
1 GHz grade's placed layout was untrue.

Fix
---

The nested make now starts with every variable that the make files set removed from its environment
(``env -u``), and keeps the caller's own settings and command-line variables. ``ci-grade`` begins with
``ci-grade-folders``, which stops when the layout folder is not the grade's own. ``make ci-grade-bad`` starts a
1 GHz make the old way, with the 850 MHz make's settings, and that check fails it::

    ci-grade: GRADE=1g CLK_PERIOD_PS=1000 PNR_RESULTS=build/pnr SETUP_MARGIN=0
    ci-grade: FAIL: build/pnr is not build/1g/pnr
    ci-grade: the 1 GHz make with the 850 grade's settings failed, as expected

The 1 GHz stage fails on its own layout
---------------------------------------

``.ci/run`` with an empty home in a fresh clone of commit 8a4393f then placed the 1 GHz grade in ``build/1g/pnr``
(``PNR_RESULTS=build/1g/pnr SETUP_MARGIN=25``) and failed there, after 11.8 minutes, on the floorplan check of
that layout. The check still required the corridor's M6 straps to end a stage column (12 um) short of the core's
edges, while the grade's straps run to 2 um::

    ok   through-bus stages: 513 and 513 flops, 0 outside their 12.0 um edge columns
    FAIL corridor straps: 4 M6 straps over the corridor against 10 outside it, each ending short of the edge columns
    15 passed, 1 failed
    make[1]: *** [flow/flow.mk:113: check-floorplan] Error 1

This is the failure that the old CI hid. The 850 MHz stage passed in the same run (lock, design, coverage,
bench, mutants, the floorplan check, equivalence and the early sign-off). The corridor rule and the check
change together with the 2 um setback of release 1.2 (see the plan, section on spare cells and the metal-only
ECO).
