signoff-39 and signoff-40: release 1.6 at 850 MHz from a clean checkout with the release bars
==============================================================================================

Release 1.6 was built again in a fresh clone of commit 817a75c (the release commit 13f72e9 and its documents) with
an empty build folder. ``make pnr-final`` and ``make ECO=force_raw eco-force-raw-final`` built the 850 MHz grade
(layout runs pnr-38 and eco-18), and ``make GRADE=compact`` the derivative (pnr-39 and eco-19), with 8 threads. All
four came out with the digests of the layouts that wrote the record:

.. code-block:: text

   pnr-38  850 MHz base         DEF 2d11b134...  GDS f573d348...   as pnr-35
   eco-18  850 MHz ECO          DEF b09f849d...  GDS 8e1fc51e...   as eco-15
   pnr-39  derivative base      DEF 8eeb116c...  GDS 9b8a7f1b...   as pnr-36
   eco-19  derivative ECO       DEF de88d2fc...  GDS 0db51de5...   as eco-16

``make signoff-base`` and ``make ECO=force_raw signoff`` then ran side by side with ``--release -j 6``, with the
master copy of the locked limits beside the clone:

.. code-block:: text

   SIGNOFF PASS eremurus_txc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eremurus_txc_force_raw: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed the lock against the master copy and the record against the rows of signoff-35 and signoff-37, with
the same figures: setup +106.2 ps (ECO +102.9 ps), hold +7.6 ps, logic and clock 20.13 mW, mean clock arrival at SS
382 ps. The own checks (four-state reset, scan shift simulation, targets, shift windows at most 1.62%), the floorplan
check, the hand-off views, the ECO's stage checks with its extra bench, the hold cost and the clock power report all
passed.

Not run: the derivative's sign-off with the release bars. Its layouts have the digests of pnr-36 and eco-16, which
signoff-36 and signoff-38 passed in the checkout that built them.
