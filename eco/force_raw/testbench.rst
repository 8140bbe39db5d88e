Tests of the force_raw change
=============================

The metal-only change ``force_raw`` adds the register bit ``CTRL[1]`` (``FORCE_RAW``), which makes every kept
block leave with its raw payload. Its tests come in three parts, all kept in this folder beside the RTL patch:
the change of the reference model with its tests, the vectors that the changed model generates, and the extra
testbench ``tb_force_raw``. The extra testbench drives the same top module ``eremurus_txc`` as the locked
testbench and runs beside it in the change's sign-off configuration.

Reference model
---------------

``model.patch`` gives ``encode_block`` of the reference model the argument ``force_raw``. With
``force_raw=True`` a kept block keeps its raw payload: header bit 28 is 0, W is R and the coded bit count is 0,
while the palette and the raw payload stay as the record has them when its payload is raw anyway. The block is
still coded, as the lane codes it. Rejected and one-color records do not change.

``test_force_raw.py`` applies the patch to a copy of ``model/`` in a temporary folder and tests that copy. Run
it from the top of the repository:

.. code-block:: sh

   python3 -m pytest -v eco/force_raw

.. list-table::
   :header-rows: 1

   * - tests
     - what they check
   * - default
     - with ``force_raw`` left out or False, the patched model gives the records of the base model on 96 kept
       and 3 rejected blocks
   * - record fields
     - on 120 random blocks of 1 to 8 colors, a forced record has format 0, W = 4k, a coded bit count of 0, the
       palette words and raw payload of the block, and the same decision count; a record that is raw anyway does
       not change
   * - slow assembly
     - forced records equal those of a separate raw encoder in the test file
   * - round trips
     - 160 forced records decode back to their blocks, with no coded bit read
   * - unchanged records
     - one-color and rejected records are the same with the bit set
   * - boundary
     - blocks whose coded payload is one word shorter than raw leave raw with the bit set
   * - bad inputs
     - a forced record with the format bit, a coded bit count or W changed fails to decode
   * - vectors
     - the stored vectors equal the generator's output, every record decodes back to its block in both
       formats, only ``CODED_RECORDS`` differs between the counters, and each case has the content it promises

Vectors
-------

``gen_force_raw.py`` writes the vectors into ``cases/`` from fixed seeds, with the model as the patch changes
it, and ``cases/README.rst`` gives their formats and contents. Each case has the files of a testbench case
(``NAME.in.hex``, ``NAME.out.hex`` and ``NAME.count.hex``, for ``FORCE_RAW`` at 0) and the records and counters
for ``FORCE_RAW`` at 1 (``NAME.raw.out.hex`` and ``NAME.raw.count.hex``). Run the generator again after any
change to the model or to the patch:

.. code-block:: sh

   python3 eco/force_raw/gen_force_raw.py

Testbench
---------

``tb_force_raw.sv`` reuses the locked testbench's package, stream source, ring master and through-bus checker,
and has its own output receiver. It writes ``CTRL`` only through the ring and notes, for every write, the
``clk`` cycle in which the request reached the block and a cycle by which its answer had left. Every record is
compared word by word with both expected records of its block, and it must equal the one that the interface
specification allows for the value of ``FORCE_RAW`` between the last beat of its block and its header word.

.. list-table:: Format that a record must take
   :header-rows: 1

   * - record
     - format
   * - its block's last beat accepted after the answer of the last write
     - the value written
   * - its header transferred before the request of the next write reached the block
     - the value before that write
   * - any other record
     - either value, whole (header, W, coded bit count, payload and ``CODED_RECORDS``)

The bench also checks that the output holds a word until it is taken, that no control output is unknown after
reset, that ``in_tready`` and ``out_tvalid`` are low in a core reset and ``in_tready`` is high within 8 cycles
of its end, and, through the reused parts, every ring frame and the through-bus. Each step of a run prints a
line that begins with ``PASS`` or ``FAIL``, and a failed check prints a line with ``ERROR``. The last line of a
run is ``BENCH PASS``, or ``BENCH FAIL`` followed by a fatal error, so that the simulator exits with status 1.
A watchdog ends a run after 150 us.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - ``force_raw``
     - ``raw_mix``, ``raw_text``
     - ``FORCE_RAW`` set before traffic reads back and does not hold the input. With 20% idle input cycles and
       ``out_tready`` high 70% of the time, every record equals the model's record with the bit set, and the
       counters equal the case's with ``CODED_RECORDS`` at 0. Then 24 eight-color blocks back to back leave raw
       at no more than 192 cycles a record.
   * - ``clear``
     - ``raw_mix``, ``raw_text``
     - half of the blocks raw with the bit set, the other half coded as the model says once it is cleared, then
       set and cleared once more between blocks, and the counters
   * - ``in_traffic``
     - ``raw_text``
     - the bit set after 8 records have left and cleared after 26, with 40 eight-color blocks streaming and
       ``out_tready`` high 85% of the time: the rule above for every record, read-back during traffic, and
       ``CODED_RECORDS`` equal to the coded records seen. Fails unless at least 4 records had to leave raw and 8
       coded.
   * - ``core_reset``
     - ``raw_mix``
     - a core reset of 80 ns in mid-traffic with the bit set: ``CTRL`` reads 0 after it and the blocks that follow
       are coded. Then a core reset at every ``clk`` cycle of a ``CTRL`` write that sets the bit, each followed by
       a read of ``CTRL`` that must be 0, and coded blocks after the last reset.
   * - ``ring_reset``
     - ``raw_mix``
     - ring resets of 80 ns in mid-traffic with the bit set, alone and during a read and a write of ``CTRL``:
       ``SCRATCH`` is cleared, ``CTRL`` still reads ``FORCE_RAW`` and every kept record leaves raw. Then both bits
       set and the input held across a ring reset.
   * - ``hold_input``
     - ``raw_mix``
     - with both bits set no beat is taken; ``FORCE_RAW`` alone releases the input and the records are raw. A
       write of ``HOLD_INPUT`` alone then clears ``FORCE_RAW``, so the records after the hold are coded.
   * - ``readback``
     - ``raw_mix``
     - ``CTRL`` resets to 0, and bits 1 and 0 read back after writes of 0, 1, 2, 3 and of values with the upper
       bits set, with ``STATUS[1]`` following ``HOLD_INPUT`` alone. A BIST select with ``FORCE_RAW`` alone is
       refused with status 2.

The runs take between 2 and 24 us of simulated time, and less than a second each in the simulator.

Sign-off
--------

The sign-off command runs an extra testbench in its coverage and mutant checks, built as it builds the design's
testbench and run from the top of the repository with ``+period_ns`` of the core clock added last. The change's
sign-off configuration of each grade names it as follows:

.. code-block:: toml

   [[extra_bench]]
   top = "tb_force_raw"
   files = ["tb/tb_txc_pkg.sv", "tb/tb_stream_source.sv", "tb/tb_ring_master.sv", "tb/tb_capture_bus.sv",
            "eco/force_raw/tb_force_raw.sv"]
   plusargs = ["+test=force_raw", "+test=clear", "+test=in_traffic", "+test=core_reset", "+test=ring_reset",
               "+test=hold_input", "+test=readback"]
   timescale = "1ns/1ps"

``make sim`` runs every extra testbench of the sign-off configuration after the design's testbench, with the
logs of each in a folder of its own under ``build/sim/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - what was run
     - result
   * - base (``rtl/``)
     - ``make sim`` with a configuration that holds the entry above, clock period 1.176 ns
     - the 12 runs of the locked testbench pass, the 7 runs of ``tb_force_raw`` fail
   * - base with ``rtl.patch`` of commit 98ffad0
     - ``make sim`` with a design file of the patched copy, and the runs of ``tb_force_raw`` alone at
       1.0 ns
     - all 19 runs pass, and the 7 runs pass at 1.0 ns
   * - base with ``rtl.patch`` of commit 98ffad0
     - the coverage check of the sign-off command with the entry above
     - the 7 runs build and pass in the sign-off's own build

On the base RTL every run fails, because ``CTRL[1]`` reads 0 after a write of 1 and the records that must leave
raw leave coded. The steps that keep ``FORCE_RAW`` at 0 pass there: the coded half of ``clear`` and
``hold_input``, the reset sweep of ``core_reset``, and the refused BIST select of ``readback``.

The mutant check with the extra testbench has not been run.
In ``in_traffic`` 18 of the 40 records may take either format, and there only their wholeness is checked.

Netlist runs
------------

The seven runs of ``tb_force_raw`` also run on both netlists of the change: the netlist that synthesis makes from
the patched RTL, and the final netlist of the change's routed layout. The change's stage runs them among its own
checks ahead of the sign-off command, so ``make signoff ECO=force_raw`` fails when any run fails. The netlists run
in the simulator with the kit's cell models and the project's memory models, without specify blocks, and with
``+period_ns`` of the grade's core clock last. Each run goes from five start states of the design's registers and
memories, as the sign-off's netlist runs of the locked testbench do: unknown values in four states (``x``), three
random starts (``random1`` to ``random3``, seeds 1 to 3) and all ones (``ones``). The last four run the design
instance in two states from those values, and the testbench in four; the simulator's options for them are kept
with its other commands of the own checks. A run passes when
the simulator exits 0 and the last line of its log is ``BENCH PASS``. You can run them alone for either grade:

.. code-block:: sh

   make eco-force-raw-bench ECO=force_raw
   make eco-force-raw-bench ECO=force_raw GRADE=1g

The logs go to ``netlist_bench/runs/NETLIST/START/`` in the change's build folder (``build/eco/force_raw`` or
``build/1g/eco/force_raw``), and ``netlist_bench/summary.txt`` lists every run on each netlist from each start with
PASS or FAIL and its time. A failed run stays in the list, and the last line names it with its netlist and start.
``make eco-force-raw-bench-bad ECO=force_raw`` ties low the D pin of the spare flop that holds ``FORCE_RAW`` in a
copy of the final netlist, and passes only if the run ``force_raw`` then fails from every start because ``CTRL``
reads 0 after a write of 2.

.. list-table:: Runs on the release 1.3 netlists of the change
   :header-rows: 1

   * - netlist
     - what was run
     - result
   * - synthesized and final, 850 MHz
     - the 7 runs on each at 1.176 ns
     - all 14 pass, each in 1 to 6 s, about 45 s in all
   * - synthesized and final, 1 GHz
     - the 7 runs on each at 1.0 ns
     - all 14 pass, each in 1 to 6 s, about 45 s in all
   * - final of each grade with the D pin of the ``FORCE_RAW`` flop tied low (``spare_11_sdfh_0`` at 850 MHz,
       ``spare_59_sdfh_1`` at 1 GHz)
     - ``force_raw``
     - fails as it must: ``register 10 reads 00000000, expected 00000002``
   * - final of the 850 MHz base layout of release 1.3, which has no ``FORCE_RAW`` bit
     - the 7 runs at 1.176 ns
     - all 7 fail, with the same steps passing and failing as on the base RTL

The two make targets were run with the release 1.3 netlists in place of those of the build folder, and the base
netlist with ``scripts/force_raw_bench.py`` alone. Those runs started from unknown values only.

.. list-table:: Runs on the release 1.4 netlists of the change (eco-08 and eco-07), from all five starts
   :header-rows: 1

   * - netlist
     - what was run
     - result
   * - synthesized and final, 850 MHz
     - the 7 runs on each from each of the 5 starts at 1.176 ns
     - all 70 pass, each in 1 to 16 s, 543 s in all
   * - synthesized and final, 1 GHz
     - the 7 runs on each from each of the 5 starts at 1.0 ns
     - all 70 pass, 532 s in all
   * - final of each grade with the D pin of the ``FORCE_RAW`` flop tied low
     - ``force_raw`` from each start
     - fails as it must from all 5 starts: ``register 10 reads 00000000``

These runs were made in the working checkout after the release 1.4 commit, on layouts with the release's digests.
The clean-checkout release run of release 1.4 (signoff-24 to signoff-27) ran the 14 runs of each grade from
unknown values only, all passing.

.. list-table:: Runs of the release 1.5 run on all three changes, from all five starts
   :header-rows: 1

   * - netlist
     - what was run
     - result
   * - synthesized and final, 850 MHz (eco-13)
     - the 7 runs on each from each of the 5 starts at 1.176 ns
     - all 70 pass, each in 0.8 to 13.9 s, 380 s in all
   * - synthesized and final, 1 GHz (eco-14)
     - the 7 runs on each from each of the 5 starts at 1.0 ns
     - all 70 pass, each in 1.1 to 13.9 s, 377 s in all
   * - synthesized and final, compact derivative (eco-12)
     - the 7 runs on each from each of the 5 starts at 1.176 ns
     - all 70 pass, each in 0.7 to 11.1 s, 339 s in all

The release 1.5 run made these in a fresh clone of its commit 17e87d8, on layouts with the digests of eco-08,
eco-07 and eco-11: ``make eco-force-raw-bench ECO=force_raw`` for each grade, the two side by side, and the same
runs for the derivative among the stage checks of its sign-off (``make signoff-eco GRADE=compact ECO=force_raw``).
The compact derivative's ECO has the 850 MHz grade's synthesized netlist of the change, so its runs on that netlist
repeat the 850 MHz grade's.
