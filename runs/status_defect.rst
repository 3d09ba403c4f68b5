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
reset (section "Events just before a reset" of the verification plan). Across a core reset alone the bench now
expects ``ERROR`` bit 0 and an exact ``DONE_COUNT``. After a fabric reset, alone or with the core, both read
zero, and an event within 300 core cycles after the fabric's release may be missing. We ran each with the same
build of commit ``3c6b25b``, once with release 1.1's register block and once with the corrected one, which keeps
the core's counts through a core reset alone and clears them only while both resets are asserted. The corrected
block was compiled from a copy in the build folder and is not part of the repository.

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

Sign-off's bench check ran the base revision's list, the ten runs of release 1.1 and the window runs of the
fabric, both resets and power-up as an eleventh, on release 1.1's RTL at commit ``c8510ce``::

   signoff run signoff/attnpool.toml --only bench -j 4 --out build/bench_run

It passed 14 of 15 items in 26 s (``SIGNOFF FAIL``). The one failure is an existing run::

   fail run/test=core_reset: BENCH FAIL, after: [39689.0 ns] FAIL: core reset in configuration transfers: DONE_COUNT 60, expected 62 to 62

This is the same defect. The run's configuration-transfer sweep places a core reset in each of 36 cycles after a
register write, and the candidate of the previous step completes shortly before some of those resets. Release
1.1 loses two of them. The bench accepted that before, because it allowed completions within 300 cycles before a
core reset to be missing, and the exact count of a core reset alone now fails it. The slice's configuration,
whose bench is the same top-level bench, gives the same failure
(``signoff run signoff/attnpool_slice.toml --only bench -j 4 --out build/slice_bench_run``, 12 of 13 items).
``test=status_before_core_reset`` and ``test=window_core_reset`` are not in the base revision's list, and fail
as shown above. The four-state simulator (``tools/bench-fourstate.sh``) gives the same verdicts and the same
failure lines for all fifteen tests.

The corrected register block
----------------------------

For the corrected block we made a scratch design description and configuration in the build folder, equal to
those of the base revision at commit ``c8510ce`` except for the register block and one more run,
``test=status_before_core_reset,window_core_reset``, which makes twelve::

   signoff run build/scratch/attnpool.toml --only bench,coverage,mutants -j 4 --out build/fix_run

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, every run passes (62 s)
   * - coverage
     - lines 1,492 of 1,492, branches 524 of 524 (66 s)
   * - mutants
     - 26 of 30 caught over all modules, 19 of 20 in control logic, both above their bars (580 s)

Two of the survivors lie in the register block. One is the row-overflow count stuck odd, which the plan already
lists among the faults the runs cannot show. The other holds bit 0 of the partial-row count at 1 while the
counts are cleared. The counts are cleared only while both resets are asserted, and the fabric then takes its
base from a snapshot loaded after the core's release, so the value they are cleared to never reaches a port.
The four-state simulator also passes all fifteen tests on the corrected block.

Checks seen to fail
-------------------

The defect case and ``test=window_core_reset`` fail on release 1.1 itself. The three window runs that pass there
were run on two faulty copies of the corrected block, kept in the build folder. In the first the fabric keeps
the first snapshot after its reset instead of discarding it. ``test=window_fabric_reset`` fails with 11 lines,
for example ``candidate completed 2 cycles before a fabric reset: DONE_COUNT 1, expected 0 to 0``. In the second
the fabric takes no base after its reset and counts the first snapshot it keeps against zero.
``test=window_fabric_reset`` fails with 27 lines, ``test=window_both_resets`` with 28 (``DONE_COUNT 255,
expected 0 to 0``) and ``test=window_power_up`` with 2 (``ERROR`` 0xF where 0x1 was required and 0x4
allowed). A third copy, which ignores the snapshot's first mark, fails no run, old or new: with the corrected
block the mark is set only when both resets clear the counts, and the fabric's own discard then covers it.
