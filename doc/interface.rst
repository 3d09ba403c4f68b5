Girvan-AttnPool interface
=========================

This document gives what is seen at the ports and registers of ``attnpool`` and of its slice partition
``attnpool_slice``, fully enough to build a testbench and a reference model from it. The arithmetic of a
pooled vector is defined bit for bit in the section on numerics. Parameters named in capitals live in
``attnpool_pkg``.

Top-level ports
---------------

All ports except the AHB-Lite group and ``hclk`` belong to the core clock ``clk``. Bit widths of the scan
ports follow ``SCAN_CHAINS`` (94).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 770 MHz in the base revision
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hist_tdata``
     - in
     - 256
     - ``clk``
     - History beat
   * - ``hist_tuser``
     - in
     - 2
     - ``clk``
     - Bag of the row that the beat belongs to
   * - ``hist_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a history
   * - ``hist_tvalid``, ``hist_tready``
     - in, out
     - 1, 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``cand_tdata``
     - in
     - 256
     - ``clk``
     - Candidate query beat
   * - ``cand_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a batch
   * - ``cand_tvalid``, ``cand_tready``
     - in, out
     - 1, 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``res_tdata``
     - out
     - 256
     - ``clk``
     - Sixteen BF16 results
   * - ``res_tuser``
     - out
     - 4
     - ``clk``
     - Bag in bits 3:2, chunk in bits 1:0
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a candidate
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1, 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, synchronous to ``hclk``
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the core reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 94, 94
     -
     - Scan chains

Scan chain ``20k + i`` (``i`` from 0 to 19) runs through chain ``i`` of slice ``k``. Chains 80 to 92 hold the
top's core-clock registers and chain 93 the fabric-clock registers. In the RTL every ``scan_out`` bit is
tied low. The chains are stitched after placement.

History stream
--------------

A history is a sequence of rows closed by ``hist_tlast``. A row is four beats: key dimensions 0 to 31, key
dimensions 32 to 63, value dimensions 0 to 31 and value dimensions 32 to 63. Dimension ``d`` of a beat is
``hist_tdata[8*(d mod 32)+7 : 8*(d mod 32)]`` in FP8 E4M3. The bag of a row is ``hist_tuser`` on the row's
first beat. It is ignored on the other three beats. Rows come grouped by bag in ascending bag order and a bag
may be absent. A history holds up to 256 rows.

The loader writes histories alternately into two buffers. ``hist_tready`` is low while the core is in reset,
until the core holds the fabric's configuration after a core reset, and while no buffer is free. After a core
reset history 0 goes to buffer 0. An empty history takes a buffer too. A buffer becomes free once the last sweep
of the batch that uses it has issued its last value read. A sweep with no pooled rows issues no value read. When
it is the last of its batch, its buffer is freed, and the sweep stops counting in the core's ``STATUS`` bits 0
to 2, within ``4 * CHUNK_CYCLES * VALUE_LAG_ROWS + 8`` cycles (72 at 8 lanes) after its start tag.

Protocol errors are handled as follows. Each is counted as one event for the ``ERROR`` register.

.. list-table::
   :header-rows: 1

   * - Error
     - ``ERROR`` bit
     - Handling
   * - Row beyond 256
     - 0
     - The 257th and later complete rows of a history are accepted and dropped. One event per dropped row.
       Rows count as they arrive, dropped ones included, and this check goes before the bag order.
   * - Bag out of order
     - 1
     - A row whose bag is lower than the previous stored row's bag is accepted and dropped. One event per row.
   * - History ending mid-row
     - 2
     - ``hist_tlast`` on beat 0, 1 or 2 of a row drops that partial row and ends the history. One event.
       A partial row makes the mid-row event alone.
   * - NaN seen
     - 3
     - A pooled bag came out as NaN. One event per bag and candidate.

A history may end up with no rows (``hist_tlast`` on the first beat of its first row). It is then swept like
any other, with every bag absent.

Candidate stream
----------------

A candidate is two beats, query dimensions 0 to 31 and then 32 to 63, laid out like a history beat.
``cand_tlast`` closes a batch and is read only on a candidate's second beat. Batch ``b`` is pooled against
history ``b``, both counted from the last core reset. Within a batch, candidate ``i`` goes to slice ``i mod 4``.
``cand_tready`` is low while the core is in reset and until the configuration flag is set. Candidates pass a
register slice of two beats at the pins, so once the queue of the next slice in turn is full (64 queries) the
block takes at most one more candidate into that register slice before ``cand_tready`` falls.

Result stream
-------------

Each candidate gives sixteen beats, in candidate order over all batches. Beat ``4*bag + chunk`` carries
dimensions ``16*chunk`` to ``16*chunk + 15`` of the bag's pooled vector, dimension ``16*chunk + k`` in
``res_tdata[16*k+15 : 16*k]`` as BF16. ``res_tuser`` is ``{bag, chunk}`` and ``res_tlast`` is set on beat 15.
A bag that is masked in ``BAG_MASK`` or has no rows in the history gives sixteen zero words. A bag in which a
NaN was seen gives ``0x7FC0`` in every dimension. ``res_tvalid`` stays high until the beat is taken, and
``res_tdata``, ``res_tuser`` and ``res_tlast`` do not change meanwhile. ``res_tready`` reaches only clock-gate
enables and a few state registers, because the specification's output budget leaves it 35% of the period.

Throughput
----------

A history of ``R`` pooled rows (rows of masked bags are skipped) is swept in ``R * 64 / VALUE_LANES``
cycles at 8 lanes, where the start tag takes a cycle that the pacing leaves free, and in one cycle more at
16 lanes. Idle cycles are added where needed to keep the last rows of consecutive bags at least four row slots
apart, counted across sweeps as well. The sweeps of a batch follow one another without gaps as long as every
slice that takes part has a free result slot. The read-out sends at most one result beat every 10 core cycles,
which is one candidate every 160 cycles. ``FIGURE sweep_cycles`` is the mean interval between the first result
beats of consecutive batches, over eight back-to-back batches of four candidates against 256-row histories of
four 64-row bags, all streams always valid and ready.

AHB-Lite registers
------------------

The slave has no wait states and always answers OKAY. Registers are decoded on ``ahb_haddr[11:2]``. Only word
accesses (``ahb_hsize`` = 2) write. A narrower write is ignored, and a read of any size returns the whole word.
Addresses not listed read as zero and ignore writes. A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` are high, and its write data is taken in the following cycle as AHB-Lite defines.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``0x4150_01LL``
     - ``LL`` is ``VALUE_LANES``
   * - 0x004
     - ``SCORE_SCALE``
     - RW
     - ``0x3E38_AA3B``
     - FP32 factor from score to base-2 logit, log2(e)/8 by default
   * - 0x008
     - ``BAG_MASK``
     - RW
     - ``0xF``
     - Bits 3:0, a 1 pools the bag, bits 31:4 read as zero
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - Core state from the status snapshot (table below)
   * - 0x010
     - ``ERROR``
     - W1C
     - 0
     - Sticky error bits 3:0
   * - 0x014
     - ``DONE_COUNT``
     - RO
     - 0
     - Candidates whose last result beat was taken, wrapping at 2^32

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0, 1
     - History buffer 0, 1 holds a history
   * - 2
     - A sweep is in progress
   * - 3
     - Queries are queued in some slice
   * - 4
     - Results are waiting in some slice or in the output stage
   * - 5
     - The core holds the fabric's configuration (ready flag)
   * - 31
     - Busy, the OR of bits 0 to 4

Every register write, the end of a fabric reset and a request from the core start a configuration transfer to
the core. A batch uses the ``SCORE_SCALE`` and ``BAG_MASK`` that the core holds when the batch's first sweep
starts. A write reaches the core within 40 core cycles when no other transfer is in flight. Any write reaches
the core within 80 core cycles. The order between a write and a batch start that falls before the write has
reached the core is free, but a batch always uses either the old or the new value of each register, never a
mix.

The core sends a status snapshot continuously while it is out of reset. It carries the ``STATUS`` bits, a 4-bit
wrapping count of each error kind, an 8-bit wrapping count of completed candidates and a mark for the first
snapshot after a core reset. The fabric adds the difference between consecutive snapshots' counts to
``DONE_COUNT`` and sets an ``ERROR`` bit when its count moved. A snapshot with the first mark is taken as a base
only. After a fabric reset the first snapshot is discarded, because it may date from before or early in the
reset, and the second is taken as the base. Unless a reset comes between, an error event or a completed
candidate shows in ``ERROR`` and ``DONE_COUNT`` within 40 core cycles, with ``hclk`` running. ``STATUS`` is not
refreshed while the core is in reset. It shows the core again within 40 core cycles after ``rst_n`` rises.

The core's counts and the first mark are cleared only while both resets are asserted, so after a core reset
alone ``ERROR`` and ``DONE_COUNT`` show every event and completion made before it. This holds in both delivered
revisions, ``attnpool_fix770`` at 770 MHz and ``attnpool_fix`` at 800 MHz. The timing revisions that they are
made from, ``attnpool`` and ``attnpool_eco``, are not delivered. They keep release 1.1's register block, in which
the core reset alone clears the counts and sets the mark, so an event or a completion within about 15 core
cycles before it can be lost. A write of 1 to an ``ERROR`` bit clears it, but an error that arrives in the
same cycle keeps it set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` (core)
     - 16 ``clk`` cycles
     - Both history buffers' states, candidate queues, sweeps, results, the output stage, the ready flag
     - Every fabric register, and the status counts
   * - ``ahb_hresetn`` (fabric)
     - 8 ``hclk`` cycles
     - Every register to its reset value, the handshake states
     - Sweeps in progress keep the configuration they captured

The core reset is seen at the first ``clk`` edge after ``rst_n`` falls. From that edge on, while ``rst_n`` is
low and until the ready flag is set, ``hist_tready``, ``cand_tready`` and ``res_tvalid`` are low, because each
comes from a register next to its pins. A beat taken at that first edge belongs to the traffic that the reset
discards. Whether such a beat makes an error event or a completion is free. The flag is set by the second
configuration capture after the core reset ends, so the core always runs with a configuration sent after its
release. ``hist_tready`` and ``cand_tready`` rise within 128 core cycles after the later of the two releases,
with ``hclk`` running. ``ahb_hresetn`` is used directly as a synchronous reset, and a transfer in the first cycle
after it rises is taken.

Each side's outgoing held copy (the fabric's configuration copy and the core's status snapshot) is outside
that side's reset. It is loaded only while its handshake is idle, the side is out of reset, and the
synchronized acknowledge from the other side is low. A reset of either side during a transfer therefore never
changes data that the other side is capturing.

Numerics
--------

FP8 E4M3 element
   ``s`` sign, ``e`` 4-bit exponent, ``m`` 3-bit mantissa. ``e`` = 15 with ``m`` = 7 is NaN. Otherwise the
   value is ``(-1)^s * M * 2^(E-10)`` with ``M = 8 + m`` for ``e`` > 0, ``M = m`` for ``e`` = 0, and
   ``E = max(e, 1)``. A NaN element counts as zero in the arithmetic below, the score included, and marks
   the bag.

Score
   ``S`` is the exact sum of the 64 products ``q_d * k_d`` as a 44-bit two's complement integer in units of
   2^-18. The score is the FP32 round-to-nearest-even of ``S * 2^-18``, and +0 when ``S`` = 0.

Logit
   ``p`` is the FP32 product of the score and ``SCORE_SCALE``, rounded to nearest even. A scale with exponent
   field 0 counts as zero. A scale with exponent field 255 makes every row's logit NaN. A rounded product
   below 2^-126 in magnitude becomes zero (rounding is done first, with an unbounded exponent), and one beyond the FP32 range saturates. The logit is
   ``x = clamp(floor(p * 256), -2^19, 2^19 - 1)``, a signed integer in units of 2^-8. A NaN score or logit
   marks the bag and uses ``x`` = 0.

Row recurrence
   For each row of a pooled bag in order, with ``c = ceil(x / 256)`` (an integer from -2048 to 2048):

   * first row of the bag: ``M = c`` and ``r = 0``, and ``L`` and the accumulators start from zero;
   * later row with ``c > M``: ``r = c - M`` and then ``M = c``;
   * otherwise ``r = 0``.

   Then ``dist = 256*M - x``, ``n = dist >> 8``, ``f = dist & 255`` and
   ``w = (n >= 20) ? 0 : T[f] >> n``, where ``T[f] = floor(2^(19 - f/256) + 0.5)`` (``T[0]`` = 524288).
   ``L`` becomes ``(L >> min(r, 63)) + w``, an unsigned 28-bit integer in units of 2^-19. Each accumulator
   ``a[j]`` becomes ``(a[j] >>> min(r, 63)) + t[j]``, a signed 42-bit integer in units of 2^-24, with an
   arithmetic shift. The term ``t[j]`` has the value element's sign and the magnitude ``(w * M_j) << (E_j - 5)``
   for ``E_j >= 5``, else ``(w * M_j) >> (5 - E_j)``.

Output
   For a bag with no NaN, ``L`` is at least 2^18. Let ``k = 27 - msb(L)`` and ``Ln = L << k``. The reciprocal
   is ``Rc = floor(2^55 / Ln)``, a 29-bit integer. Each output is the BF16 round-to-nearest-even of
   ``sign(a[j]) * |a[j]| * Rc * 2^(k - 60)``, computed from the exact product, and ``0x0000`` when ``a[j]`` = 0.
   No result is subnormal or overflows. A NaN bag gives ``0x7FC0`` in every dimension.

Error bound
   Against a softmax computed in FP64 from the same scores and scale,
   ``y_ref[j] = sum_i 2^(s_i * SCORE_SCALE) v_ij / sum_i 2^(s_i * SCORE_SCALE)``, every output of a bag of
   ``N`` rows whose logits all lie between -2048 and 2048 satisfies
   ``|y - y_ref| <= 2^-8 * |y_ref| + (0.006 + N * 2^-16) * V + N * 2^-21``, where ``V`` is the largest
   ``|v_ij|`` of the bag in that dimension. The first term is the BF16 rounding, the second the
   1/256 logit step and the truncated weights, and the third the truncated terms.

Slice partition ports
---------------------

Every slice input goes straight into a register and every output comes from one. The four slices get the same
broadcast data and tags. The valid bits ``bc_start``, ``bc_key_valid``, ``bc_val_valid``, ``q_valid`` and
``r_read`` are driven separately for each slice, so a slice that takes no part in a sweep sees nothing of it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - Core clock and a synchronous active-low reset, already synchronized at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - south
     - Scan
   * - ``bc_start``
     - in
     - 1
     - south
     - Start tag of a sweep in which this slice takes part
   * - ``cfg_scale``, ``cfg_mask``
     - in
     - 32, 4
     - south
     - Scale and pooled-bag mask of the sweep, read with ``bc_start``
   * - ``bc_key_valid``, ``bc_key_chunk``, ``bc_key_data``
     - in
     - 1, 2, 128
     - south
     - Key chunk of the current row, sixteen FP8 dimensions ``16*chunk`` up
   * - ``bc_key_bag``, ``bc_key_first``, ``bc_key_last``
     - in
     - 2, 1, 1
     - south
     - Bag of the row and whether it is the bag's first or last row, valid on every chunk
   * - ``bc_val_valid``, ``bc_val_chunk``, ``bc_val_data``
     - in
     - 1, 2, 128
     - south
     - Value chunk, ``VALUE_LAG_ROWS`` row slots behind the key chunk of the same row
   * - ``q_valid``, ``q_half``, ``q_data``
     - in
     - 1, 1, 256
     - north
     - Query beat for this slice's queue, dimensions 0 to 31 (``q_half`` = 0) or 32 to 63
   * - ``r_read``
     - in
     - 1
     - north
     - Read the next word of the oldest finished result slot
   * - ``r_valid``, ``r_data``
     - out
     - 1, 64
     - north
     - Four beats per word, bits 63:0 of the word first
   * - ``st_results``
     - out
     - 4
     - south
     - Result slots finished since reset, wrapping
   * - ``st_nan``
     - out
     - 1
     - south
     - One-cycle pulse for each finished bag that holds a NaN

Sweep on the broadcast
   A sweep begins with ``bc_start`` for one cycle, with ``cfg_scale`` and ``cfg_mask`` beside it. Its rows
   follow, each as chunks 0 to 3 on ``bc_key_*`` at least ``CHUNK_CYCLES`` apart, with the rows of every bag
   whose ``cfg_mask`` bit is set, bags in ascending order. The same rows' value chunks arrive on
   ``bc_val_*`` exactly ``4 * CHUNK_CYCLES * VALUE_LAG_ROWS`` cycles after their key chunks. The next sweep's
   ``bc_start`` may follow the last key chunk directly. The first key chunks of the last rows of two bags,
   in one sweep or in consecutive sweeps, are at least ``16 * CHUNK_CYCLES`` cycles apart. A sweep with an
   all-zero ``cfg_mask`` has no rows and still takes a query and a result slot.

Query queue
   The slice writes each ``q_valid`` beat at its write pointer, in memory ``q_half``, and advances the
   pointer after the second half. A sweep uses the oldest unused query and frees it after its last key chunk.
   The top never sends more than 64 queries beyond those freed. A read for the sweep and a query write can
   meet on one memory: the read always goes first and the write waits in a holding register for at most two
   cycles, in order.

Result slots
   Each sweep takes the next of eight result slots at ``bc_start``. A slot is finished when every pooled bag
   of its sweep has been normalized and written, at once for an all-zero mask, and slots finish in order.
   ``r_read`` reads the 16 words of the oldest finished slot in result order. Words of absent bags read as
   zero without a memory access. Once the 16th word has been read the slot is free. A normalizer write and a
   read can meet on one memory: the write goes first and the read follows one cycle later. The top sends the
   next ``r_read`` only after the fourth beat of the previous word has arrived, and never more than 8 sweeps
   beyond the slots it has read out.

Latency budget inside the slice
   The weight of a row is ready for the lag queue at most 20 cycles after its key chunk 0 is in the input
   register, and a bag's final ``L`` with its last row. The normalizer's reciprocal takes at most 15 cycles per
   bag. With ``VALUE_LAG_ROWS`` = 8 the reciprocal is then ready before the bag's last value chunk is
   accumulated.
