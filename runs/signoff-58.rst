signoff-58: the STATUS.IDLE testbench and its planted fault
===========================================================

An input stage whose idle term has an OR in place of its first AND reports idle whenever no beat is at its pins,
also while it holds part of a block or drops the beats after a missing ``in_tlast``. ``STATUS.IDLE`` then reads 1
in a pause of the input, and a ``SELECT`` = 1 write of ``BIST_CTRL`` with ``HOLD_INPUT`` set is accepted in the
middle of a block. The locked testbench reads ``STATUS`` only between blocks. Its twelve runs passed in the simulator
on the RTL with that change (``make sim SIM_BENCHES=tb_eremurus_txc`` in a copy with
``tests/status/idle_without_input_beat.patch`` applied):

.. code-block:: text

   12 passed, 0 failed

The twelve runs are the most that the sign-off takes, so the checks went into the extra testbench
``tb_status_idle`` (``tests/status/``), with the runs ``partial``, ``dropping`` and ``bist_select``. The RTL did not
change. On the changed RTL every run fails, in Verilator as in the simulator. The first errors of each run:

.. code-block:: text

   partial      ERROR block 0 after beat 0: STATUS: register 11 reads 00000001, expected 00000000 (mask 00000003)
   dropping     ERROR block 6 after its record, with 4 beats still to drop: STATUS: register 11 reads 00000001,
                expected 00000000 (mask 00000003)
   bist_select  ERROR BIST select in a partly received block: write of register 12 answered success with 00000001,
                expected status 2

The patch is now a fault of the 850 MHz sign-off configuration. The faults check runs the extra testbench alone in
the simulator, on a clean copy and on a copy with the patch. A first trial judged the fault by the coverage check,
which ends with an error at the first failing run of an extra bench, and the faults check does not count an error
as a failing item:

.. code-block:: text

   fail idle_without_input_beat: no item of coverage went from pass to fail (error run: run test=partial of
        tb_status_idle does not pass: BENCH FAIL, ...)

signoff-58 then ran the function checks and the faults check on the sources of this change with 8 jobs:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  coverage     7 of 7 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 248 s
   PASS  faults       1 of 1 items passed, 5 s
   fault idle_without_input_beat: the command exited with 2 and printed 'failed: tb_status_idle:test=partial,
         tb_status_idle:test=dropping, tb_status_idle:test=bist_select'

The mutant check drew the same mutants and kept the same two survivors as before, 29 of 30 and 19 of 20 caught, so
the extra testbench caught no drawn mutant that the locked one missed. Coverage stays at 100.0% of lines and 99.7%
of branches by the locked testbench alone.

A fresh clone of commit 7caabf0 ran ``.ci/run`` with an empty home folder and passed in 19.3 minutes, with the
faults check as above (``PASS  faults  1 of 1 items passed, 4 s``).

Not run: the layout checks and the gate-level simulation. The RTL, constraints and flow are unchanged, so the
layouts of release 1.7 and their sign-offs stand. A full sign-off now also runs the faults check, which those
sign-offs had as not applicable. The one-cycle form of the fault, idle in the cycle in which the first beat of a
block stands at the pins of an empty stage, is not checked, because the specification gives no cycle at which a
``STATUS`` read samples the core.
