Verification
============

The top-level testbench, ``tb/attnpool_tb.sv``, drives ``attnpool`` only through its ports and checks every
result beat against a reference model written from the :doc:`interface`. Nothing in the bench looks inside the
design, and the model shares no code with the RTL. Each run is selected with ``+test=NAME`` (and ``+seed=N``),
and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. A run may name several tests separated by
commas, which then follow one power-up in turn.

Reference model
---------------

``tb/attnpool_model_pkg.sv`` implements the Numerics section bit for bit: FP8 decode, the exact score in units of
2^-18 and its FP32 rounding, the FP32 product with the scale (zero and infinite scales, flush below 2^-126,
saturation), the logit and its clamp, the row recurrence with its weight table and rescale shifts, the
reciprocal and the BF16 rounding. It also computes the FP64 softmax of the error bound from the same FP32 scores.

The model is cross-checked against a second implementation in Python, ``tests/model/attnpool_model.py``, which
works in exact rational arithmetic rather than with shifted integers. ``tests/model/gen_cases.py`` writes the
vectors to ``tests/cases/model/model_cases.svh`` (generated, with the Python results), and
``tests/model/run_model_check.sh`` regenerates them to confirm the committed file is current, then runs both
models against each other. The 52 cases aim at the places where a shortcut would show:

* score ties and scores whose rounding moves the logit across a multiple of 2^-8;
* products that round up to exactly 2^-126 and stay, next to ones that flush;
* zero, subnormal, infinite, NaN, tiny, huge and clamping scales;
* rows 16 to 21 steps below the maximum, where the weights are a few units or cut to zero;
* small weights on small values under a maximum row of zeros, so each truncated term shows in the output;
* a first row at the bottom of the logit range followed by the top one, which shifts negative accumulators by
  63;
* BF16 ties, NaN in a key, a value, the query and a masked bag, masks and absent bags;
* equal weights over 1 to 256 rows, so that the top bit of ``L`` takes every position from 18 to 27;
* BF16 ties and near ties of ``|a[j]| * Rc``, from sums ``L`` whose reciprocals end in 5 to 23 zero bits and
  accumulators of 1 to 11 significant bits: exact ties for reciprocals with 19, 22 and 23 trailing zeros, and
  for every accumulator with 32 to 41 trailing zeros (of 42 bits) a product whose only bits below the rounding
  bit lie within 16 places of it;
* logit products of full 24-bit significands within 2^15 of the midpoint of the 48-bit significand product, at
  logits near 1024 and -1024 where the two neighbouring FP32 values give logits one unit apart. Each such row has
  a partner with the same logit from a product far from any midpoint, and the two carry opposite values in two
  dimensions of their own, so those outputs are exactly zero when both rows get the same weight;
* the two orders of review finding R1, and random cases.

The check was seen to fail on a model with round-half-up in BF16, without score rounding, without the flush, with
the weight cut at 19 steps, with truncation of negative terms toward zero, and with a zeroing instead of an
arithmetic shift of negative accumulators. The Python model also confirms the error bound: over the vectors and a
few hundred random bags of up to 120 rows the largest error is 0.36 of the bound.

Testbench
---------

The streams are driven from queues by clocked processes. History and candidate beats can be held back at random
(``hist_tuser`` on beats 1 to 3 and ``cand_tlast`` on the first beat of a candidate are random), and
``res_tready`` drops at random. An AHB-Lite master issues one address phase per ``hclk`` cycle and drives random
address, size and write values on idle cycles. Inputs change only from clocked processes or a quarter cycle after
an edge, so every simulator orders them the same way.

A scoreboard pairs batch ``b`` with history ``b`` counted from the last core reset, runs a model of the loader's
protocol-error rules on the history beats, and keeps for each batch the configurations it may use. Every
candidate is compared bit for bit with the model for each of those; the batch keeps only the ones that matched,
so all its candidates must use the same one. Each pooled bag is also held to the FP64 error bound.

These properties are checked throughout:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Property
     - How
   * - Result beats
     - ``res_tuser`` = ``{bag, chunk}``, ``res_tlast`` on beat 15, data bit exact, no beat without a candidate
   * - Result stream held
     - ``res_tvalid`` stays high and data, user and last do not change while ``res_tready`` is low
   * - Streams during a core reset
     - ``hist_tready``, ``cand_tready`` and ``res_tvalid`` are low from the second ``clk`` edge after ``rst_n``
       falls until it rises
   * - Ready after a core reset
     - both ready outputs rise within 128 ``clk`` cycles after ``rst_n`` rises (counted from the fabric's release
       when that is later); the worst seen is printed
   * - AHB-Lite responses
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 in every cycle out of reset
   * - ``ERROR``
     - equals the kinds of event the bench caused since the last clear, after a settling time, also across a
       core reset; an event within 300 ``clk`` cycles after the fabric's release may be missing; one NaN bag of
       one candidate sets bit 3 once (described below)
   * - ``cand_tready`` with full queues
     - stays low once every slice holds 64 queries and no history has arrived
   * - ``DONE_COUNT``
     - equals the candidates taken since the fabric's last reset. Completions within 300 ``clk`` cycles after
       the fabric's release may be missing, and so may those within 300 ``clk`` cycles before a core reset
       alone unless the run gives ``+done_count_exact``. The count must lie between the certain and the total
       number
   * - ``STATUS``
     - reads 0x20 when the design is idle, and shows results waiting and busy while results are held

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 60 14 10

   * - Run
     - What it checks
     - Review findings
     - Time
   * - ``test=workload``
     - Eight back-to-back 256-row histories of four 64-row bags with four candidates each, streams always valid
       and ready. Prints ``FIGURE sweep_cycles`` (mean interval between the first result beats of consecutive
       batches) and ``FIGURE value_lanes`` from ``ID``. The limit of 1050 is stated for 16 lanes, so the run
       fails when ``sweep_cycles * value_lanes / 16`` is above it (2048 at 8 lanes and 1040 at 16 give 1024 and
       1040). Gives the activity for power between ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``.
     - R3, R12
     - 24 us
   * - ``test=random``, seeds 1 and 2
     - 36 histories of 1 to 256 rows with empty bags, batches of 1 to 9, random gaps and back-pressure, a new
       random scale and mask every seven histories (a zero mask among them), empty histories and NaN rows.
     -
     - 66, 54 us
   * - ``test=errors``
     - Each protocol error alone and its ``ERROR`` bit: rows beyond 256, bags out of order, a history ending on
       beat 0, 1 or 2 of a row and an empty one, NaN in a key, a value and the query, NaN in a masked bag; writes
       of 0 and of bits 31:4, clears one bit at a time. A NaN bag in each of the eight result slots of every slice
       (32 candidates against one history), then the same slots with clean words. One NaN bag counted as one
       event, and the clear race, both described below.
     - R10
     - 62 us
   * - ``test=review``
     - R1 in both row orders. R2: bag 3 empty, ``BAG_MASK`` 0b1110 with a one-row history in bag 0, and
       ``BAG_MASK`` 0. R3: four 64-row bags, then eight one-row histories. R4: bags of 1, 2, 3 and 250 rows and
       of 250, 3, 2 and 1. A 64-row bag followed by a one-row bag, and sweeps ending with a long bag before one
       starting with a one-row bag. Seventeen batches of 16 candidates before any history, so that all four
       query queues fill and ``cand_tready`` stays low, then the histories. ``SCORE_SCALE`` changed between two
       back-to-back histories.
     - R1 to R4, S1, S2
     - 103 us
   * - ``test=numerics``
     - The 52 cross-check cases through the design, against the SystemVerilog model and the Python vectors.
     -
     - 43 us
   * - ``test=registers``
     - Reset values and ``ID``, write patterns, ``BAG_MASK`` upper bits, narrow writes ignored and narrow reads
       whole, read-only registers, unlisted offsets and their aliases, a read right after a write, transfers with
       ``ahb_hsel`` low, BUSY or ``ahb_hready`` low, ``STATUS`` while results wait.
     - R8
     - 8 us
   * - ``test=core_reset``
     - Core resets alone in mid-traffic (while loading, sweeping and with results held), traffic in the first
       cycle of ``hist_tready`` with a configuration written during the reset, a minimum-length core reset in
       each of 36 cycles after a configuration write, and in each of 24 cycles after a status snapshot arrives.
     - R9 to R11, S3, S4, S5
     - 80 us
   * - ``test=fabric_reset``
     - A write in the first cycle after ``ahb_hresetn`` rises, a fabric reset alone in mid-traffic, a 10 us fabric
       reset while candidates complete, a minimum-length fabric reset in each of 20 cycles of a configuration
       transfer with a batch starting around it, and in each of 12 cycles after a status snapshot arrives.
     - R8 to R10, S4, S5
     - 85 us
   * - ``test=resets``
     - Both resets at minimum length together at power-up, then six rounds of both resets in mid-traffic,
       together or shifted against each other. The run starts from a random state
       (``+verilator+rand+reset+2 +verilator+seed+3``).
     - R10, S4
     - 29 us
   * - ``test=status_before_core_reset``
     - A 257-row history, its dropped row 1 to 20 cycles before a core reset, each gap in a reset of its own;
       ``ERROR`` bit 0 must be set afterwards (described below).
     -
     - 36 us
   * - ``test=window_core_reset``
     - A dropped row and a completed candidate a few cycles apart, 1 to 20 cycles before a core reset, once
       with the candidate last and once with the row last. ``ERROR`` bit 0 must be set after each, and with
       ``+done_count_exact`` ``DONE_COUNT`` must count the candidate.
     -
     - 81 us
   * - ``test=completion_before_core_reset``
     - A three-row history with one candidate, whose last result beat is taken 1 to 20 cycles before a core
       reset, each gap in a reset of its own. ``DONE_COUNT``, read 200 cycles after the ready flag, must move
       by exactly one each time. The run needs ``+done_count_exact``.
     -
     - 16 us
   * - ``test=nan_before_core_reset``
     - Three rows in each bag with a NaN in one value of bag 3's last row, and one candidate with its results
       held. A core reset 1 to 5 cycles before ``res_tvalid`` would rise, from 16 starts; ``ERROR`` bit 3 must
       be set afterwards (described below).
     -
     - 106 us
   * - ``test=window_fabric_reset``
     - The same events 1 to 20 cycles before a fabric reset, and 0 to 12 cycles before its release while it is
       asserted; ``ERROR`` and ``DONE_COUNT`` read zero afterwards, and the 257-row history is then swept.
     -
     - 129 us
   * - ``test=window_both_resets``
     - The same events 1 to 20 cycles before both resets together; ``ERROR`` and ``DONE_COUNT`` read zero.
     -
     - 44 us
   * - ``test=window_power_up``
     - Both resets at minimum length from a random state. From the first cycle of the ready outputs, a history
       ending on beat 1 of its first row with one candidate, then a 257-row history with one candidate. The
       first two events may be missing, the dropped row must show, and nothing else may.
     -
     - 5 us

The list of the timing revisions (``attnpool`` and ``attnpool_eco``, which keep release 1.1's register block), holds the first ten runs and
``test=window_power_up,window_fabric_reset,window_both_resets`` as an eleventh (with a random start and a
watchdog of 400 us). The four runs of the status defect, from ``test=status_before_core_reset`` to
``test=nan_before_core_reset``, fail on release 1.1 and are left out of it. The slice's list holds the first ten
runs, which it runs through the top-level bench with the top's RTL around the slices.

The delivered revisions' list (``designs/attnpool_fix.json``, which ``attnpool_fix770`` and ``attnpool_fix``
share) holds the same eleven runs, with ``+done_count_exact`` added to
``test=core_reset``, ``test=resets`` and the window run, and
``test=status_before_core_reset,window_core_reset,completion_before_core_reset,nan_before_core_reset
+done_count_exact +limit_us=400`` as a twelfth, since the bench may have no more runs. The plusarg changes
nothing in ``test=resets``, where every core reset meets a fabric reset, but it keeps the rule the same in
every run of that list that resets the core.

The delivered revisions' list simulates in 11.0 s in Verilator and the base list in 7.3 s (sign-off's
``rtl_simulation_s`` at commit ``ad49cd9``). The four-state simulator, which starts from unknown values, gives the
same verdicts and failure lines as Verilator for the base list, for the fixed list's first eleven runs, and for
``test=status_before_core_reset`` and ``test=window_core_reset`` on both register blocks.
``test=completion_before_core_reset`` and ``test=nan_before_core_reset`` have not been run there.
``tools/bench-fourstate.sh`` runs the bench in that simulator.

Sweeps across clock-domain transfers
------------------------------------

The transfers between the clocks cannot be seen at the ports, so the sweeps are anchored to events that can. A
configuration transfer starts with the register write, so the reset is placed in each cycle after the write. For
the status transfer the bench reads ``DONE_COUNT`` in every ``hclk`` cycle until it shows a candidate that just
completed; that cycle is a snapshot capture, and the reset is placed in each cycle after it.

In the fabric-reset sweep a batch starts around the reset. It may use the old, the written or the default value
of each register, and each combination is tried against its result; one that matches none (a mixed word) fails.
A zero-delay simulation cannot show a word torn by a capture on a changing copy, so this part of R9 rests on the
crossing checks of the sign-off run.

A clear of ``ERROR`` that meets a new error in the same cycle must leave the bit set. The run writes 1 to the bit
every fourth cycle and reads ``ERROR`` in the three cycles between, while one protocol error arrives. Only an
error that lands on a clear and wins is seen in three reads in a row, whichever way the slave times its read
data, so the 32 trials, each starting in a different phase, must show that at least once.

The same pattern on bit 3 checks that one NaN bag of one candidate is one event. While such a candidate
completes, an event counted twice would set the bit again after a clear and show as a second run of set reads. An
event that lands in the cycle just before a clear is never read, so eight trials start in each phase. None may
show two runs, and some must show one.

Events just before a reset
--------------------------

The core's status snapshot carries wrapping counts, and it is reloaded only while its transfer is idle, about
every 15 core cycles. An event in the last cycles before a reset may therefore not have reached the fabric yet.
The interface keeps every fabric register through a core reset, so an error event before a core reset alone
must still reach ``ERROR``, and the bench expects it once the core is back in every run. A fabric reset starts
``ERROR`` and ``DONE_COUNT`` from zero, and nothing that happened before its release may appear. The fabric
takes the second snapshot after its release as its base, so an event shortly after the release may be missing.

For ``DONE_COUNT`` across a core reset alone the rule depends on the register block. The timing revisions,
with release 1.1's block, allow completions close to a core reset to be missing, as release 1.1's runs
did, so the bench treats completions within 300 ``clk`` cycles before a core reset as uncertain and asks for
a count between the certain and the total number. The delivered revisions keep the core's counts through a
core reset alone, and their runs give ``+done_count_exact``, with which every completion before the reset must be
counted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Revision
     - Plusarg
     - Across a core reset alone
   * - Timing revisions (``attnpool``, ``attnpool_eco``)
     - none
     - ``ERROR`` shows every event. ``DONE_COUNT`` may miss completions within 300 ``clk`` cycles before
       the reset.
   * - Delivered (``attnpool_fix770``, ``attnpool_fix``)
     - ``+done_count_exact``
     - ``ERROR`` shows every event. ``DONE_COUNT`` counts every completion.

The events are placed against the reset from the ports. The last row of a 257-row history is held back, and so
are the result beats of a candidate of a small history. Both are then let go so that the row is dropped and the
candidate's last beat is taken within a few cycles of each other, and ``rst_n`` falls, or the fabric reset is
requested, in the cycle after the ``gap``-th ``clk`` edge that follows the later of the two.

Release 1.1 fails these checks across a core reset alone (run record "Release 1.1: events lost to a core reset
just after them"). In ``test=status_before_core_reset`` ``ERROR`` stays clear for gaps of 1 to 10 cycles. Run
alone, ``test=window_core_reset`` finds ``ERROR`` clear after a row dropped 1 to 4 cycles before the reset, and
with ``+done_count_exact`` ``DONE_COUNT`` also misses the candidate for gaps of up to 9 or 10 cycles, by the
run's phase. The exact count would also fail ``test=core_reset`` there, whose configuration-transfer sweep
places candidates shortly before its resets (``DONE_COUNT`` 60 where 62 candidates completed), so release 1.1's
runs keep the range. With the fixed register block, which keeps the counts through a core reset alone, every
run of the delivered revisions' list passes.

Two more runs take one event each. In ``test=completion_before_core_reset`` the results flow freely, and
``rst_n`` falls in the cycle after the ``gap``-th edge that follows the one taking the candidate's last beat.

The NaN of ``test=nan_before_core_reset`` is seen inside the block, so no port marks its event, and the run
anchors it to the first result beat instead. From a clean start (a minimum-length core reset, the ready flag and
200 idle cycles) it queues the history and the candidate with ``res_tready`` held low and counts the edges until
``res_tvalid`` rises, at edge V. On the RTL that takes 286 cycles. ``ERROR`` must then read 0x8 while the results
are still held, and the candidate is checked like any other, with bag 3 at 0x7FC0. Each later trial starts the
same way and lets ``rst_n`` fall in the cycle after edge V - ``lead``, so the core sees the reset at
V - ``lead`` + 1.

The interface bounds the lead only loosely. Bag 3 is the last pooled bag, so its ``st_nan`` pulse comes no later
than the edge F at which ``st_results`` shows the slot finished, and the top reads a slot only once it has
finished. The slice takes ``r_read`` into its input register at F+1 at the earliest and returns the word as four
``r_data`` beats from its output register at F+2 to F+5. ``res_tvalid`` comes from a register as well, so V is at
least F+6. The interface does not say how soon the top counts the pulse. We take the next edge, F+1, as the other
runs do for events at the ports, and the reset then comes after the event for a lead of 1 to 5.

Whether release 1.1 loses an event depends on where it falls between two status snapshots, about 15 core
cycles apart. Each lead is therefore tried from 16 starts, one core cycle apart, and each start has its own trial
without a reset. All of them must give the same V, because the core's datapath does not depend on the fabric
clock. ``ERROR`` must read 0x8 200 cycles after the ready flag that follows each reset.

On release 1.1 every defect run fails, and on the fixed RTL every one passes (``make defect-cases`` at commit
``ad49cd9``):

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Run
     - Failure lines
     - What release 1.1 misses
   * - ``test=status_before_core_reset``
     - 10
     - ``ERROR`` bit 0 for gaps of 1 to 10
   * - ``test=window_core_reset``
     - 18
     - ``DONE_COUNT`` for gaps of 1 to 10 with the candidate last, both registers for gaps of 1 to 4 with the
       row last
   * - ``test=completion_before_core_reset``
     - 4
     - ``DONE_COUNT`` for gaps of 1 to 4
   * - ``test=nan_before_core_reset``
     - 17
     - ``ERROR`` bit 3 for leads of 2 to 5 from starts 2 and 14, 3 to 5 from starts 3 and 15, 4 and 5 from
       start 4, and 5 from start 5

``make defect-cases`` holds the four runs to this. It builds the bench in Verilator with release 1.1's RTL (the
files of ``designs/attnpool.json``) and with the fixed RTL (``designs/attnpool_fix.json``, after
``make fix-rtl``), runs each with ``+done_count_exact`` and prints one line per run and side with the verdict
and the number of failure lines. It passes only if every run ends ``BENCH FAIL`` with at least one failure line
on release 1.1 and ``BENCH PASS`` on the fixed RTL. A build error, a crash, a missing or second verdict, the
bench's watchdog and a run longer than 120 s each fail it. ``make defect-cases-selftest`` gives it the fixed
RTL on both sides and requires it to fail on each run of the first. Both passed at commit ``ad49cd9``, the check
in 44 s. ``make signoff`` does not run them.

Faults the runs cannot show
---------------------------

The sign-off's mutation check inverts or fixes single bits of the RTL. These faults change no port of
``attnpool`` in any operation the interface allows, so no run can catch them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Why the ports never show it
   * - Result buffer takes chunk 1 as a bag's last word
     - The slot is finished two words early, but those words are written 8 and 16 cycles later (4 and 8 at 16
       lanes). The top reads the slot from its first word, at most one word per six cycles, so it reaches them
       later.
   * - Result buffer's delayed read flag without reset
     - The flag follows a normalizer write, which the reset clears in its first cycle, so it is clear from the
       second cycle of any core reset on.
   * - Result buffer's output clock gate always enabled
     - The output word is zero after its fourth beat, so shifting it further changes nothing.
   * - Normalizer's last-stage valid flag reset to 1
     - The index of that stage is zero after five cycles of reset, so no word or bag completes at the release.
   * - Logit clamp selected for a product that gains two in exponent
     - The rounded 24 by 24 bit significand product never reaches 2^48, because (2^24 - 1)^2 is below
       2^48 - 2^23.
   * - Dealer's queue count of slice 3 loses bit 6
     - Slice 3 gets a query only after slices 0 to 2 in the same group, so its queue is full only while slice
       0's is, and the dealer stops at slice 0 first.
   * - Normalizer never clears the full flag of its last bank group
     - A bag's groups are all written within the eight cycles of its last row's value chunks, and the
       sequencer, a quarter group per cycle, reaches the last group 28 cycles after the first.
   * - Dot product's zero score with bit 13 set
     - Bit 13 lies in the score's fraction. The score's only reader, the softmax, takes every score whose
       exponent field is zero as zero and never looks at its fraction. This mutant was first drawn in release
       1.1, whose gated pipelines changed the draw.
   * - Row-overflow event count stuck odd
     - The count then moves by two per event. Only eight dropped rows between two status snapshots would leave it
       unmoved, but rows arrive at most one per four cycles and snapshots follow about every 15 core cycles at
       the specified clocks.
   * - Fixed register block: partial-row event count stuck odd
     - The count moves by two per event, and only eight histories ending mid-row between two snapshots would
       leave it unmoved. Each history after the first two waits for a sweep to free its buffer: eight empty
       histories, with their batches queued beforehand, end over 214 cycles and no three of them within 70
       (run record "Release 1.1: events lost to a core reset just after them").
   * - Fixed register block: the fabric ignores the first mark
     - The mark is set only when both resets clear the counts, which can go on until about two ``clk`` cycles
       after the fabric's release. The fabric's base, its second snapshot after the release, is loaded only
       once the first has been acknowledged and the acknowledgement withdrawn, about eight ``clk`` cycles after
       the release at the earliest. The marked snapshot is therefore the one the fabric discards or the one it
       takes as its base, and neither adds to ``ERROR`` or ``DONE_COUNT``. For the same reason the value the
       counts are cleared to never reaches a port.

Reset state and final netlists
------------------------------

Three checks of the project's own complete the bench, and ``make signoff`` runs each with a self-test that
must fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Result in the release run (commit ``33b1d45``, runs slice-21 and top-13)
   * - Reset state (``make fourstate-reset``)
     - Resets each level for the contract's minimum lengths with idle, known inputs, in four states from
       unknown values and from three random two-state starts, and samples every control output for 200 core
       cycles; data buses count only while their valid is high. The top's registers are read back.
     - Passes at both levels (9 runs), on the RTL and on the final netlists of both revisions. It found
       ``res_tlast`` and ``res_tuser`` unknown after reset, which the output stage now resets. Self-test: a slice whose result counter has no reset.
   * - Scan shift (``make scan-shift``)
     - Counts each chain's flops and inversions in the final netlist, shifts a random sequence through every
       chain in Verilator, and passes a chain only if its measured delay and polarity equal the count.
     - 20 of 20 slice chains; 94 of 94 top chains, with the slice netlist inside the top, in both revisions.
       Self-test: one flop of slice chain 7 bypassed.
   * - Flat timing (``make flat-timing``)
     - Times the top with each slice copy from the slice's own final netlist and parasitics, one session for
       each mode and corner, and fails on a negative slack or a net without parasitics.
     - func: setup +47.6 ps (slow), hold +6.1 ps (fast); shift: +869.5 and +6.1 ps. The ECO revision at
       1250 ps (``make flat-timing-eco``): func +20.1 and +8.0 ps; shift +820.8 and +8.0 ps. Self-test: a
       600 ps clock, a missing and a cut SPEF, an unknown cell.

The reset-state check also runs on the final netlists, where the reset reaches each register through the
synthesized logic, the scan multiplexers and the clock gates. ``make fourstate-reset-netlists`` takes the
base revision and ``make fourstate-reset-eco`` the ECO revision, each with the same benches and runs as on the
RTL and with ``scan_en`` and ``test_mode`` held low. The top runs with the slice netlist in each of its four
slice instances. The cells are the kit's own simulation models with timing off, so the runs are zero-delay,
and in the four-state run every flop, clock gate latch and memory word starts unknown. The kit has models for
its RVT cells only, and the LVT and SLVT cells are simulated with the same function.

In a netlist ``scan_out`` is driven by the last flop of each chain, which the RTL ties low. The benches take
``+scan_chains`` on the netlists and then count ``scan_out`` as data without requiring it to be low. The
netlist self-test (``make fourstate-reset-netlist-selftest``) leaves the D input of the four flops of the
slice's result counter undriven in a copy of the base slice netlist, and the check must fail on
``st_results``.

``make scan-shift-eco`` runs the scan shift on the ECO netlists, in an output folder of its own. The base
revision's netlists are those of runs ``slice-21`` and ``top-13``. The ECO netlists are those of the first
ECO round, with 37 threshold swaps in the slice and one hold buffer at the top. The runs below were made at
commit ``59b633c``, one after another, the reset checks on 2 simulator threads and the scan shift with 4
compile jobs. The base scan shift was run with ``SCAN_OUT`` set to another folder, so that the results of run
``top-11`` stay in place.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make fourstate-reset-netlists`` (base)
     - 9 of 9 runs pass
     - 246 s
   * - ``make fourstate-reset-eco``
     - 9 of 9 runs pass
     - 223 s
   * - ``make fourstate-reset-netlist-selftest``
     - Fails as required: ``st_results`` unknown from the first cycle, and not zero from the random start
     - 6 s
   * - ``make scan-shift`` (base)
     - 20 of 20 slice chains, 94 of 94 top chains
     - 662 s
   * - ``make scan-shift-eco``
     - 20 of 20 slice chains, 94 of 94 top chains
     - 617 s

Each top run from a random start takes 64 to 90 s, because the simulator runs a two-state start at plain pace
in this release. The runs from unknown values take under 2 s at the top and 0.5 s for the slice. No run came
near the 600 s limit, so the netlists run with the same three seeds as the RTL. Most of the scan shift's time
goes to compiling the top's netlists in Verilator (450 to 500 s).

No control output was unknown in any netlist run, so no unknown had to be traced to a register or to the cell
models. The kit's flop and clock gate models gave no pessimism that reached a control output, and
``cand_tready`` and ``hist_tready`` rise in the same cycles as in the RTL in every run (18 and 19 cycles after
the core reset, 47 and 48 with the late fabric reset).

From the unknown start ``res_tdata``, ``r_data`` and ``scan_out`` stay unknown through the window, which their
rules allow. The valid of each data bus stays low, and at least one chain ends in a register that has no
reset. Slice chain 7, for example, ends in ``u_value_lanes.p1_exponent[12]``, a pipeline register. All three
are known in the two-state runs.

The netlist runs are zero-delay, so they show neither timing nor glitches on the gated clocks.

RTL against netlist
-------------------

Sign-off's rtl check compares the RTL with the synthesized netlist register by register. At the top it is
a full proof in the release runs of both revisions (9,961 of 9,961 registers, 298 outputs, 4,564 memory
inputs, with the slices as blocks). For the slice, the release runs of ``attnpool_slice`` (commit
``33b1d45``) and ``attnpool_slice_eco`` (commit ``d1f7f9b``) both prove every output, clock, reset and
memory input, but only 10,511 of 11,022 register next states, and note::

   not a full proof: 511 of 33968 compare points rest on 20000 random cycles

These 511 register bits showed no difference in 64 random runs of 20,000 cycles. The note names only the
first three, all in ``n3_part_high``. The run's full list holds products of multipliers and sums of them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Bits left to random cycles
   * - ``u_bag_normalizer``
     - ``n3_part_low``, ``n3_part_middle``, ``n3_part_high``, ``n4_top``
     - 84, 96, 92, 4
   * - ``u_value_lanes``
     - ``p1_product``, ``p2_accumulator``
     - 154, 50
   * - ``u_online_softmax``
     - ``product``
     - 27
   * - ``u_dot_product``
     - ``product_negatives``
     - 4

The normalizer's third stage holds the partial products of the normalized value with three slices of the
reciprocal, and its fourth stage the top bits of their sum. The divider that forms the reciprocal is not
among them.

Our own proofs work at the outputs and memory pins instead. Registers may be merged, removed or re-encoded,
and the proof shows that every power-up state of the netlist acts, at the outputs and memory inputs, as some
power-up state of the RTL under every input sequence. ``make ci`` proves the placed slice netlist this way,
and the ECO proofs compare netlists. We ran the same proof on the release netlists
(``tools/netlist-equivalence.sh``) and on the bag normalizer synthesized alone with the slice's synthesis
script (``tools/unit-equivalence.sh``), with the scripts of commit ``f5c2d7f`` and the RTL frozen at
``255b6ac``:

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Netlist
     - Result
     - Time
   * - Slice, synthesized (release build)
     - equivalent
     - 7 s
   * - Slice, final, run slice-21
     - equivalent
     - 7 s
   * - Slice, final, run slice-eco-1
     - equivalent
     - 7 s
   * - Bag normalizer alone, 12,744 cells and 3,968 registers
     - equivalent, 266 outputs
     - 3 s
   * - Bag normalizer alone, one XOR of the product sum made an XNOR (``--flip``)
     - not equivalent, at ``n4_top[0]``
     - 18 s
   * - Slice, final, run slice-21, one XOR of the normalizer made an XNOR
     - not equivalent, at the result memory's write data
     - 56 s

Each slice proof covers the 70 outputs and the 1,060 input pins of the four memories, with ``scan_en`` held at
0 and ``scan_out``, which the RTL ties low, left out. Unknown values of the RTL, such as a read past the ten
entries of the lag queue's store, may take any value there. The normalizer alone is proved without that
allowance. These proofs cover the 511 bits as far as anything can see them: every value they take gives the
same outputs and memory writes as the RTL. The multipliers were no obstacle to this form of proof.

Two things are still not proved. The first is register-by-register equality. A trial of the normalizer's proof
with registers paired one to one gave no answer, because synthesis removes 24 of its 4,001 register bits that
nothing reads (bits 9 to 0 of both low partial products, which never carry into product bits 69 to 60, the top
bit of both high partial products, and bit 2 of the hand and sequence pointers), and pairing needs a partner
for every register. The second is an independent reading of the RTL. Our reference is elaborated by the
synthesis tool's own reader, so a misreading shared with synthesis would not show. Sign-off reads the RTL on
its own, and that reading still leaves the 511 bits to random cycles. A full proof of those bits from an
independent reading of the RTL was therefore not had.

Release 1.1 gated the pipeline registers and the memory clocks. In its clean-checkout runs (commits
``bdb5245``, ``3d4548e`` and ``68089eb``, runs ``slice-22`` to ``slice-24``, whose slice netlists are the same) the slice's
rtl check leaves 543 of 33,973 compare points to random cycles:
278 in the normalizer's third and fourth stages, 179 in the value lanes' ``p1_product`` and
``p2_accumulator``, 82 in the softmax's ``product`` and ``multiply_vector`` and 4 in the dot product's
``product_negatives``, again all products or sums of them. The top's check is a full proof in each run, also
with the top's four added clock gates of ``fdf38b2`` (run ``top-16``). Our own proof
of that run's final slice netlist against the RTL (``tools/netlist-equivalence.sh``) gave equivalent in 12 s.

Limits of the bench
-------------------

* ``DONE_COUNT`` is never taken past 2^32, and the 4-bit and 8-bit snapshot counts wrap only within the traffic
  the runs make.
* The ``rst_n`` checks allow one clock edge for the asynchronous reset to reach the registers.
* The interface has ``cand_tready`` low while the queue of the next slice in turn is full. The design takes one
  more candidate into the register slice at its pins before it stops, so the full-queue check asks only that
  every queue fills and that ``cand_tready`` then stays low.
* The assertions in the slices describe operation after reset. The top's reset pipeline and each slice's reset
  register have no reset of their own, so from a random start the slices keep their start state for the first
  three ``clk`` edges of the power-up reset. The bench holds the assertions inside ``dut`` off until ``rst_n``
  first rises, and they stay on through every later reset.
* The simulator version used for sign-off drops stores made inside a loop whose body calls a task when the value is
  read after the loop in the same task, and replaces the read with the value before the loop. The bench reads
  such counts in a separate function. ``verilator --debugi-V3Life 9`` lists each such substitution
  (``replaceconst``); after a change to the bench the list should hold only reads that follow their assignment
  directly.
