Release 1.1: events lost to a core reset just after them
========================================================

A reading of release 1.1's register block suggested that an ``ERROR`` event or a completed candidate that falls
within about one status transfer before a core reset never reaches the fabric. The core's wrapping counts are
cleared by the core reset, and the first snapshot after the release carries the first mark and is taken as a
base only. Whatever the counts gained since the last snapshot loaded before the reset is lost, although the
interface keeps every fabric register through a core reset. This record shows the defect at the ports.

The defect case
---------------

The run ``test=status_before_core_reset`` streams a 257-row history (bags of 64, 64, 64 and 65 rows) without
gaps, so that its last row is dropped and raises ``ERROR`` bit 0. ``rst_n`` falls in the cycle after the
``gap``-th ``clk`` edge that follows the edge taking the history's last beat, for a gap of 1 to 20, each in a
reset of its own of 16 cycles. Once the ready flag is back and 300 cycles have passed, the run reads ``ERROR``
and expects bit 0 set, then clears it for the next gap.

We built the bench at commit ``4154015`` with the RTL of release 1.1 as the design description lists it
and the cell and memory models of ``models/``, and ran it at the base clock::

   verilator --binary --timing -j 4 --top-module attnpool_tb -Wno-fatal --timescale 1ns/1ps \
     -Itests/cases/model (design files) models/*.sv tb/attnpool_model_pkg.sv tb/attnpool_tb.sv
   Vattnpool_tb +test=status_before_core_reset +period_ns=1.2987

The run fails for gaps 1 to 10 and passes for gaps 11 to 20::

   [1849.0 ns] FAIL: row dropped 1 cycles before a core reset: register 010 reads 00000000, expected 00000001
   [3639.0 ns] FAIL: row dropped 2 cycles before a core reset: register 010 reads 00000000, expected 00000001
   ...
   [18007.0 ns] FAIL: row dropped 10 cycles before a core reset: register 010 reads 00000000, expected 00000001
   status_before_core_reset: 0 candidates checked, 0 bags against the FP64 bound (largest error 0.00 of it), 10 failures
   BENCH FAIL

The reading was right. A row dropped up to 10 core cycles before the core reset (13 ns at 770 MHz) leaves
``ERROR`` clear. With the corrected register block in place of release 1.1's, the same bench passes all 20
gaps (``BENCH PASS``, 0 failures).

Events before each kind of reset
--------------------------------

Four more runs place a dropped row and a completed candidate within a few cycles of each other, shortly before a
reset (section "Events just before a reset" of the verification plan). Across a core reset alone the bench of
commit ``3c6b25b`` expects ``ERROR`` bit 0 and an exact ``DONE_COUNT``. After a fabric reset, alone or with the
core, both read zero, and an event within 300 core cycles after the fabric's release may be missing. We ran each
with the same build of commit ``3c6b25b``, once with release 1.1's register block and once with the corrected one,
which keeps the core's counts through a core reset alone and clears them only while both resets are asserted. The
corrected block was compiled from a copy in the build folder and is not part of the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Corrected block
   * - ``test=status_before_core_reset``
     - fails, gaps 1 to 10
     - passes
   * - ``test=window_core_reset``
     - fails, 18 lines
     - passes
   * - ``test=window_fabric_reset``
     - passes
     - passes
   * - ``test=window_both_resets``
     - passes
     - passes
   * - ``test=window_power_up``
     - passes
     - passes

In ``test=window_core_reset`` on release 1.1, ``DONE_COUNT`` misses the candidate for gaps of 1 to 10 cycles
when the candidate comes last, and both registers miss their event for gaps of 1 to 4 cycles when the row comes
last::

   [2055.0 ns] FAIL: candidate completed 1 cycles before a core reset: DONE_COUNT 0, expected 1 to 1
   [20083.0 ns] FAIL: candidate completed 10 cycles before a core reset: DONE_COUNT 0, expected 1 to 1
   [42231.0 ns] FAIL: row dropped 1 cycles before a core reset: register 010 reads 00000000, expected 1 with bits 0000 allowed
   [42239.0 ns] FAIL: row dropped 1 cycles before a core reset: DONE_COUNT 10, expected 11 to 11
   [48255.0 ns] FAIL: row dropped 4 cycles before a core reset: DONE_COUNT 10, expected 11 to 11
   window_core_reset: 40 candidates checked, 120 bags against the FP64 bound (largest error 0.38 of it), 18 failures

In ``test=window_power_up`` both early events reached the fabric on both blocks. At commit ``c8510ce``, which
prints the registers, ``ERROR`` reads 0x5 and ``DONE_COUNT`` 2 of 2, the same from seven random starts.

The whole bench on release 1.1
------------------------------

Sign-off's bench check first ran the base revision's list, the ten runs of release 1.1 and the window runs of the
fabric, both resets and power-up as an eleventh, on release 1.1's RTL at commit ``c8510ce``::

   signoff run signoff/attnpool.toml --only bench -j 4 --out build/bench_run

It passed 14 of 15 items in 26 s (``SIGNOFF FAIL``). The one failure was an existing run::

   fail run/test=core_reset: BENCH FAIL, after: [39689.0 ns] FAIL: core reset in configuration transfers: DONE_COUNT 60, expected 62 to 62

The run's configuration-transfer sweep places a core reset in each of 36 cycles after a register write, and the
candidate of the previous step completes shortly before some of those resets. Release 1.1 loses two of them. The
failure came from the bench, not from a new finding. Commit ``08733bd`` had made ``DONE_COUNT`` exact across a
core reset alone for every run, and so applied the fixed revision's rule to release 1.1, whose interface allows
completions close to a core reset to be missing. The slice's configuration gave the same failure
(``build/slice_bench_run``, 12 of 13 items).

Since commit ``db50ad4`` the exact count is a property that a run asks for with ``+done_count_exact``. Without
it the bench treats completions within 300 core cycles before a core reset as uncertain and takes any count
between the certain and the total number, as release 1.1's runs did. ``ERROR`` must show every event before a
core reset alone either way. Only the fixed revision's runs give the plusarg. With the same base list, unchanged,
both configurations pass at that commit:

.. code-block:: text

   signoff run signoff/attnpool.toml --only bench -j 4 --out build/bench_run2
   PASS  bench        15 of 15 items passed, 28 s

   signoff run signoff/attnpool_slice.toml --only bench -j 4 --out build/slice_bench_run2
   PASS  bench        13 of 13 items passed, 24 s
           note: tested through a level above, as attnpool_tb.dut.u_slice0, attnpool_tb.dut.u_slice1, ...

Every run ends ``BENCH PASS``, ``test=core_reset`` included, and the items for the instance, the clocks and the
reset pass. The slice's design description names the same top-level bench, ``tb/attnpool_tb.sv``, with the
top's RTL around the slice, release 1.1's register block among it, and runs the first ten runs of the base list
with the slice found as ``dut.u_slice0``. The eleven runs simulate in 11.0 s on the top (sign-off's
``rtl_simulation_s``) and the ten in 7.3 s on the slice. The four-state simulator
(``tools/bench-fourstate.sh``) also passes all eleven on release 1.1.

The runs of the defect on release 1.1
-------------------------------------

The two runs of the defect stay out of the base list and still fail on release 1.1 at commit ``db50ad4``, with
and without the exact count. We ran them through sign-off's bench check from a scratch description in the build
folder, equal to the base revision's except for its three runs::

   signoff run build/scratch/attnpool_defect.toml --only bench -j 4 --out build/defect_run2

The check failed on all three items (``SIGNOFF FAIL``, 23 s):

.. list-table::
   :header-rows: 1

   * - Run
     - Failure lines
     - What is missing
   * - ``test=status_before_core_reset,window_core_reset +done_count_exact``
     - 30
     - ``ERROR`` bit 0 for gaps of 1 to 10 in the first test. In the second, with the candidate last,
       ``DONE_COUNT`` for gaps of 1 to 9 and ``ERROR`` for a gap of 1; with the row last, both for gaps of 1 to
       5.
   * - ``test=status_before_core_reset``
     - 10
     - ``ERROR`` bit 0 for gaps of 1 to 10
   * - ``test=window_core_reset``
     - 4
     - ``ERROR`` bit 0 for a row dropped 1 to 4 cycles before the reset. ``DONE_COUNT`` stays within its
       range.

The first line of each::

   [1849.0 ns] FAIL: row dropped 1 cycles before a core reset: register 010 reads 00000000, expected 00000001
   [42231.0 ns] FAIL: row dropped 1 cycles before a core reset: register 010 reads 00000000, expected 1 with bits 0000 allowed

The gaps in the second test of the combined run differ from those of the run alone, since it starts at another
phase between the two clocks. The four-state simulator gives the same counts of failure lines for the three runs.

The fixed revision
------------------

The fixed revision's design description (commit ``30a6aec``) is the base revision's with the register block
taken from ``build/attnpool_fix/rtl/ahb_regs.sv`` and twelve runs. ``test=core_reset``, ``test=resets`` and the
window run give ``+done_count_exact``, and ``test=status_before_core_reset,window_core_reset +done_count_exact``
is the twelfth. We placed the corrected block at that path, which is the file the fixed revision's patch makes
of release 1.1's block, and ran a copy of the fixed revision's sign-off configuration kept in the build folder::

   signoff run build/scratch/attnpool_fix.toml --only bench,coverage,mutants -j 4 --out build/fix_run2

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, all twelve runs ``BENCH PASS`` (79 s)
   * - coverage
     - lines 1,492 of 1,492, branches 524 of 524 (78 s)
   * - mutants
     - 26 of 30 caught over all modules (one more proved equivalent, two set aside), 19 of 20 in control logic
       (two proved equivalent), both above their bars (595 s)

The four-state simulator also passes all twelve runs on the corrected block. An earlier run of the same checks
from a scratch description at commit ``c8510ce`` (``build/fix_run``, twelve runs without the plusarg) gave the
same counts and the same survivors.

Four of the five survivors are faults that the verification plan already lists: the dot product's zero score
with bit 13 set, the row-overflow count stuck odd, the dealer's queue count of slice 3 without bit 6, and the
normalizer's last bank group never cleared. The fifth, number 94, sets bit 0 of the output of the multiplexer in
front of the partial-row count. That multiplexer picks between zero and the incremented count, so the register
loads bit 0 as 1 in every cycle, not only while the counts are cleared, and the count is stuck odd like the
row-overflow count.

Faults of the fixed revision that no run shows
----------------------------------------------

We tried to find a run that shows survivor 94 or a fabric that ignores the first mark, with three faulty copies
of the corrected block in the build folder: the partial-row count stuck odd as mutant 94 makes it, the same
count cleared to 1 instead of 0, and the fabric ignoring the first mark. Each passes all twelve runs of the fixed
revision's list at commit ``30a6aec``, built by Verilator as in the first section.

A copy of the bench in the build folder, not part of the repository, added two tests.

- A burst test sends eight empty histories, each of which ends mid-row and raises ``ERROR`` bit 2, with a batch of
  one to four candidates each, all queued before the histories are let go, in 48 trials of different phases.
  ``ERROR`` bit 2 must show after each trial. The last beats of the eight histories came 1, 69, 4, 66, 4, 66 and 4
  cycles apart, 214 cycles in all in every trial, and any three of them spanned at least 70 cycles. After the first
  two, each history waits for a sweep to free its buffer. A count stuck odd moves by two per event and stays put
  only when eight events fall between two snapshots, which come about every 15 core cycles, so it always shows.
- An overlap test asserts both resets, the second 0 to 30 ``clk`` cycles after the first, in both orders, after
  a dropped row and a completed candidate. It checks ``ERROR`` and ``DONE_COUNT`` after the resets and again
  after one more history that ends mid-row. A probe in the same copy showed that 28 of its 62 overlaps cleared
  the counts and 34 did not. The counts were cleared at most 2.5 ns after the fabric's release, and the
  snapshot that the fabric took as its base was loaded at least 10.6 ns after the release.

Both tests pass on the corrected block and on the three faulty copies (``+done_count_exact``). The overlap test
fails on the two faulty copies that the window runs catch: 8 lines where the fabric keeps the first snapshot
after its reset (``core reset 10 cycles after the fabric reset: DONE_COUNT 254, expected 0 to 0``), 96 where it
takes no base. So no run can show either fault. The mark is set only when both resets clear the counts, and the
fabric's own discard of the first snapshot after its release and its base from the second then cover it. The
value the counts are cleared to is an offset that the base removes, and the partial-row count cannot see eight
events between two snapshots. The verification plan lists both faults in its section "Faults the runs cannot
show".

Checks seen to fail
-------------------

The defect case and ``test=window_core_reset`` fail on release 1.1 itself. The three window runs that pass there
were run on two faulty copies of the corrected block, kept in the build folder. In the first the fabric keeps
the first snapshot after its reset instead of discarding it. ``test=window_fabric_reset`` fails with 11 lines,
for example ``candidate completed 2 cycles before a fabric reset: DONE_COUNT 1, expected 0 to 0``. In the second
the fabric takes no base after its reset and counts the first snapshot it keeps against zero.
``test=window_fabric_reset`` fails with 27 lines, ``test=window_both_resets`` with 28 (``DONE_COUNT 255,
expected 0 to 0``) and ``test=window_power_up`` with 2 (``ERROR`` 0xF where 0x1 was required and 0x4
allowed).

Both rules for ``DONE_COUNT`` across a core reset alone were seen to fail at commit ``db50ad4``, each with the
bench built by Verilator as in the first section. With ``+done_count_exact``, ``test=core_reset`` fails on
release 1.1 itself (``DONE_COUNT 60, expected 62 to 62``). Without it, the range fails ``test=core_reset`` on two
faulty copies of release 1.1's block. Where a marked snapshot clears ``DONE_COUNT`` the run gives 27 lines,
starting with ``core resets in mid-traffic: DONE_COUNT 9, expected 22 to 24``. Where the fabric ignores the mark
it gives 52, starting with ``DONE_COUNT 521, expected 22 to 24``.
