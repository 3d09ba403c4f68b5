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
