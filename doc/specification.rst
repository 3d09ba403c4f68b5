Girvan-AttnPool specification
=============================

Girvan-AttnPool is the target-attention pooling unit of a recommendation inference accelerator. The chip has
sixteen of them, one in each compute tile, and each serves the ranking model of its tile. For each candidate
item the block weighs the user's behaviour history by a softmax of query-key scores and returns, for each of up
to four bags of that history, the weighted sum of the history values as a 64-dimension BF16 vector.

We build it in ASAP7 for 770 MHz (1298.7 ps) at the slow corner. After netlist freeze a timing ECO raises it to
800 MHz (1250 ps) without touching the RTL. The design has two levels, the top ``attnpool`` and the slice
partition ``attnpool_slice``, which is hardened once and placed four times. The requirement estimates about
129,000 placed cells and 32 SRAM macros, and the full function takes more (see "Cell counts" below).

Ports, registers, stream formats and the arithmetic are defined in the *Girvan-AttnPool interface*. This
document explains how the design meets that definition and how it is laid out. Where the two differ, the
interface is binding.

Data flow
---------

History rows arrive on the west edge, four 256-bit beats to a row (key dimensions 0-31, key 32-63, value 0-31,
value 32-63), with the row's bag in ``hist_tuser``. A history holds up to 256 rows, grouped by bag in ascending
order. The loader writes each history into one of two history buffers while the sweep reads the other. A buffer
is eight ``fakeram_256x128`` macros, four for keys and four for values. Key macro ``j`` holds dimensions ``16j``
to ``16j+15`` of each row at the row's address, and the value macros are arranged the same way. A read of one
macro therefore gives one 16-dimension chunk, which is what the slices consume in one cycle.

Candidate queries arrive on the north edge, two beats each. The candidates up to ``cand_tlast`` form a batch,
and batch ``b`` is pooled against history ``b``. The dealer puts candidate ``i`` of a batch into the query queue
of slice ``i mod 4``, starting again at slice 0 for each batch.

A sweep pools one history against up to four candidates of its batch, one in each slice. Every cycle the top
reads one key chunk and one value chunk and broadcasts both to the four slices in lockstep. Each slice scores the
row against its query, updates the softmax state of the row's bag and adds the weighted values into that
bag's accumulators. A batch of nine candidates, for example, takes three sweeps of the same history: candidates
0 to 3, then 4 to 7, then candidate 8 alone in slice 0. Slices 1 to 3 see nothing of the third sweep.

Each candidate leaves on the east edge as sixteen beats, four per bag, bags 0 to 3 in order, and candidates
leave in the order they arrived. A bag that is masked in ``BAG_MASK`` or has no rows gives zeros. A bag in which
a NaN was seen gives the canonical BF16 NaN and sets a sticky error bit.

The AHB-Lite registers on the south edge hold the score scale, the bag mask, the status and the error bits. They
run on the fabric clock, and the rest of the block runs on the core clock.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Level
     - Unit
     - Function
   * - top
     - ``hist_loader``
     - History stream slave. Assembles rows, records each bag's start and length, tracks the two buffers and
       detects protocol errors.
   * - top
     - ``history_buffer``
     - Sixteen ``fakeram_256x128`` behind the ``sram_256x128`` wrapper, the write fan-out and the 8:1 read
       multiplexers. Every memory output is registered on arrival.
   * - top
     - ``sweep_ctrl``
     - Pairs batches with histories, generates the key and value address streams with their tags, inserts idle
       slots, counts result-slot credits and drives the broadcast registers.
   * - top
     - ``cand_dealer``
     - Candidate stream slave. Deals queries round-robin onto the shared query bus.
   * - top
     - ``result_gather``
     - Reads the slices in candidate order and drives the result stream.
   * - top
     - ``ahb_regs``
     - AHB-Lite slave on the fabric clock, with the configuration and status handshakes to the core.
   * - slice
     - ``attnpool_slice``
     - Input and output registers, the lag queue between the key and value sides, and the bookkeeping of
       sweeps and result slots.
   * - slice
     - ``query_queue``
     - Two ``fakeram7_64x256`` holding 64 candidates. One query chunk is read per cycle.
   * - slice
     - ``dot_product``
     - Sixteen FP8 products per cycle, their exact sum over the row and the FP32 score.
   * - slice
     - ``online_softmax``
     - Score scaling, each bag's running maximum and sum in base 2, and the weight of each row.
   * - slice
     - ``value_lanes``
     - ``VALUE_LANES`` lanes holding the 64 accumulators, rescaled when the maximum rises.
   * - slice
     - ``bag_normalizer``
     - Holding bank for a finished bag, reciprocal of the sum, and the division and rounding to BF16.
   * - slice
     - ``result_buffer``
     - Two ``fakeram7_64x256`` with eight result slots of sixteen words, read out over the ``r_`` port.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers ``sram_256x128``,
``sram_64x256``, ``clock_gate``, ``synchronizer`` and ``reset_synchronizer``.

``VALUE_LANES`` sets the width of the value side. Its legal values are 16 and 8, because a lane count must
divide the 16-dimension chunk. At 16 lanes a row takes four cycles. At 8 a chunk takes two cycles, a row takes
eight and the top paces the broadcast at ``CHUNK_CYCLES`` = 2. The sizing rule is to synthesize at 16 lanes first
and then take whichever value comes nearer the planned 28,000 cells per slice. The throughput limit is scaled to
16 lanes, so it holds for either setting.

The first synthesis gave 51,765 cells per slice at 16 lanes and 38,260 at 8 (see the run record "Slice: first
synthesis"). Both are above the plan and below the specification's ceiling of 56,000. The normalizer and the
value lanes are two thirds of the slice at either setting. By the rule, 8 lanes are chosen, 13,505 cells nearer
the plan at half the sweep rate, and the package sets ``VALUE_LANES`` = 8. A 256-row history then takes about
2,048 cycles, which is 1,024 scaled to 16 lanes.

Cell counts
-----------

The requirement estimates 28,000 cells and four memories for a slice, and 17,000 cells and sixteen memories for
the top, which makes about 129,000 cells with four slices. The full function at ``VALUE_LANES`` = 8 is larger at
both levels, and the layout adds buffers to it. The tables below count each level's synthesized netlist by unit
and its final routed layout by instance name. The layout names the cells that it adds by kind, and each kind has
a row of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Instance names
   * - Clock tree buffers
     - ``clkbuf_*``, ``clkload*`` and ``memory_clock_*``
   * - Hold buffers
     - ``hold*``
   * - Repair buffers
     - ``rebuffer*``, ``load_slew*``, ``max_length*`` and ``wire*``
   * - Logic rebuilt by repair
     - ``remap*``
   * - Port buffers
     - ``input*`` and ``output*``
   * - Spare cells
     - ``spare_*``
   * - Tap and edge cells
     - ``TAP_TAPCELL_ROW_*`` and ``PHY_EDGE_ROW_*``
   * - Fill and decap cells
     - ``FILLER_*``

Placed cells are the synthesized logic and every cell that the layout adds to it. Spare cells, taps, edge cells,
fill, decap and the macros are listed below them but not counted. "Registers" counts flops, "Largest register array" names
the RTL register with the most flops in the unit, and "Inverters after registers" counts inverters whose input is
a register output. The copies of a unit that the RTL generates more than once are counted together.

The last two tables sort the hold, repair and port buffers by the pins at the ends of their nets, following
each buffer through any further added buffers. A buffer counts toward "Memory pins" when a memory pin drives its
net or is among the pins it drives, and otherwise toward "Slice pins" in the same way. It counts toward "Scan
inputs" when it drives only scan inputs, toward "Ports" when a port is at either end, and toward "Other logic"
in every other case. A buffer whose output reaches no pin at all counts toward "No load". The driver of a
buffer is the pin that drives the net at the head of its chain of added buffers.

.. include:: cell_counts.rst

The differences from the estimates come from the following, each read from the tables.

- The slice keeps two arrays of 64 sums of 42 bits in flops, the accumulators in ``value_lanes`` and the holding
  bank in ``bag_normalizer``, and these two alone are about half of its registers.
- The normalizer is the largest unit although it works once per bag, because beside its holding bank it has the
  reciprocal divider and two 42 x 29-bit quotient multipliers.
- Only flops with a scan twin are allowed, and in ASAP7 those (``DFFHQN``) have only an inverted output, so
  synthesis puts an inverter behind most register outputs that logic reads, which at the top is nearly a third of
  all cells.
- The history buffer registers every memory output on arrival and each memory pair's write data, two arrays of
  2,048 flops, which with their inverters make it the top's largest unit.
- Scan itself adds no cells, because each flop is swapped for its scan twin in place after the floorplan.
- In the slice the hold buffers are shared about equally by scan-chain hops and by paths from the input ports.
  A hop is a short wire from one flop's ``QN`` to the next flop's ``SI`` with almost no delay at the fast
  corner, and the chains are ordered leaf by leaf after the clock tree, so most hops stay within one clock
  leaf and need no buffer. A data input's hold budget counts from only 24 ps after the register that the port
  budgets count from, and the input registers (``q_data`` above all) are clocked later than that, so each such
  path needs a few buffers.
- The memories ask for 50 ps of hold time plus 8 ps of uncertainty at the fast corner. At both levels they are
  clocked ahead of their registers, which leaves the slice's memory inputs with few hold buffers. At the top,
  where several memory inputs share a net, they still take the largest share.
- The top's repair buffers sit on long nets on a die that is 63% macros, mainly the history buffer's buses along
  the memory row, the loader's write data and the query and broadcast buses into the slices. The router's own
  buffering against crosstalk is turned off at the top, because it buffered every net into a slice pin although
  no sign-off limit asked for it.
- The repair leaves a few inverters in the slice whose outputs drive nothing. They are counted as placed cells
  and listed under "No load".

Numerics
--------

The exact definitions are in the *Girvan-AttnPool interface*, section "Numerics". The reference model of the
testbench replays them bit for bit. The table gives the formats and the reasons for them.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Quantity
     - Format
     - Reason
   * - Query, key, value
     - FP8 E4M3
     - Format of the stored history and of the queries, half the memory of BF16
   * - Products and their sum
     - Exact, 44-bit two's complement with 18 fraction bits
     - An E4M3 product is a multiple of 2^-18, and 64 products of the largest value (448) sum to about
       2^23.6, so 44 bits hold the sum without rounding
   * - Score
     - FP32, rounded once (RNE)
     - As accurate as FP32 accumulation and independent of the order of the products
   * - Logit ``x``
     - FP32 product of score and ``SCORE_SCALE``, then signed fixed point with 8 fraction bits
     - ``SCORE_SCALE`` carries log2(e)/sqrt(64) and any temperature, so only base-2 exponentials are needed
   * - Running maximum ``M``
     - Integer, the ceiling of the largest logit of the bag so far
     - With an integer ``M`` the integer part of ``M - x`` is a shift, and the fraction indexes one table
   * - Weight ``w``
     - UQ1.19 from a 256-entry table of 2^(-f/256), shifted right
     - A row more than 19 below the maximum adds nothing. The weight lost is at most 255 x 2^-19 against at
       least 0.5 for the maximum row
   * - Running sum ``L``
     - Unsigned, 9 integer and 19 fraction bits
     - 256 rows of weight at most 1
   * - Accumulators
     - Signed, 18 integer and 24 fraction bits (42 bits)
     - 256 values of magnitude at most 448 need 17 integer bits and a sign. Each term is truncated to 24
       fraction bits
   * - Output
     - BF16, RNE of the accumulator times a 29-bit reciprocal of ``L``
     - One reciprocal per bag instead of 64 divisions

The score does not depend on the order of the products, but the softmax result does depend on the order of the
rows, because the weight and the rescale shifts truncate. The result is therefore defined by the row-by-row
recurrence, not by a formula over the whole bag. The testbench compares each output with the model bit for bit
and, in addition, with an FP64 softmax within the error bound that the interface states.

An example shows the recurrence. A bag has three rows whose logits are 3.2, 5.7 and 4.1 (819, 1459 and 1049 in
units of 2^-8). The first row sets ``M`` = 4, and its weight is ``T[205]`` = 300,961, about 2^(3.2-4) = 0.574.
The second row raises ``M`` to 6, so ``L`` and the accumulators are shifted right by two before its weight
(``T[77]``, about 0.812) is added. The third row stays below the maximum. Its distance is 487, so
``n`` = 1 and ``f`` = 231, and its weight is ``T[231] >> 1`` = 140,251, about 0.268. The final ``L`` is
641,115 x 2^-19 = 1.2228, against 1.2238 for the unrounded logits.

NaN inputs do not stop the arithmetic. A NaN element counts as zero, and the bag is marked. A marked bag gives
``0x7FC0`` in every dimension and raises ``ERROR`` bit 3.

Slice pipeline and the bag recurrence
-------------------------------------

Each slice input goes straight into a register and each output comes from one. The slice can then be timed
alone, and the top sees only short paths between registers and pins. The key side and the value side of a
slice run as two pipelines joined by the lag queue.

On the key side, chunk ``c`` of the sweep's query is read from query memory ``c/2`` (half ``c mod 2``) as key
chunk ``c`` arrives, and the read data is registered before the multipliers. A sweep reads each query memory in
two cycles out of four, so a query write waits at most two cycles in a holding register. The sixteen products
of a chunk are summed exactly, the four chunk sums of a row are added, and the row's score is rounded to FP32.
The score is then scaled, turned into a logit and compared with the bag's running maximum, and the row's weight
is looked up. The weight of a row is ready for the lag queue at most 20 cycles after its key chunk 0 enters the
slice.

For each row the lag queue carries the weight, the rise of the maximum (the shift) and a last-of-bag flag. With
a bag's last row it also carries the bag's final sum ``L`` and its NaN flag. The value side takes all it needs
from this queue, so the key side is free to start the next bag or sweep at once.

Value chunks arrive ``VALUE_LAG_ROWS`` = 8 rows (32 cycles at 16 lanes) after the key chunks of the same row.
That is more than the 20-cycle weight latency, so a row's weight is always waiting when its values arrive. On a
bag's last value row each lane hands its finished sums to a 64-entry holding bank in the normalizer instead of
writing them back, and the next bag's first row starts from zero. No cycle is lost at a bag boundary.

The normalizer forms the reciprocal of ``L`` once per bag, in at most 15 cycles. It then reads
``VALUE_LANES / 4`` sums per cycle from the holding bank and writes as many BF16 results, so a bag takes 16
cycles at 16 lanes and 32 at 8, which is four row slots either way. A normalized chunk of
sixteen results is one 256-bit word of the result buffer. The result buffer gives the normalizer's writes
priority over reads.

The bag recurrence is the one loop in the design that cannot be pipelined away. A slice sweeps a single
candidate, so it has no other work to interleave, and consecutive rows of one bag can arrive four cycles apart.
Between them the slice must compare the new logit with ``M``, form the exponential of the difference, rescale
``L`` and the accumulators by the rise and add the new term. We close it as follows.

- ``M`` and ``L`` each have a loop of up to four pipeline stages. The weight itself is computed after the new
  ``M`` in a stage outside the loop.
- The term ``w * v`` of an accumulator is formed outside the loop. Only the shift by the rise and the add are
  in it.
- Each accumulator chunk is touched once per row (chunk ``c`` of row ``k`` in cycle ``4k + c``), so its read,
  shift, add and write may take up to four stages.

Sweeps and idle slots
---------------------

A sweep begins with a start tag on the broadcast, one cycle long, sent even when the sweep has no rows. The tag
carries the sweep's ``SCORE_SCALE`` and its pooled-bag mask (the bags that are set in ``BAG_MASK`` and have
rows). The scale travels down the slice pipeline with the sweep's rows. The last rows of the previous sweep,
still in the pipeline, therefore keep their scale even when the new sweep's scale differs. The slice keeps
the mask with the candidate's result slot, and the read-out returns zero words for absent bags without a memory
access.

The rows of the pooled bags follow the tag, one chunk per cycle at 16 lanes. Rows of masked bags are skipped.
A batch captures ``SCORE_SCALE`` and ``BAG_MASK`` when its first sweep starts and uses them for all its sweeps.
A sweep starts only when every slice that takes part has a queued query and a free result slot, so the
broadcast never stalls once it has started. The next sweep's start tag follows the current sweep's last key
chunk directly.

One case needs idle slots. The holding bank takes 16 cycles to empty, so the last rows of two bags must be at
least four row slots (16 cycles) apart. With bags of 64 rows that is no problem, but a short bag after a
long one breaks it. Suppose bag 0 has 64 rows and bag 1 one row. Without idle slots, bag 1's only row follows
bag 0's last row four cycles later, and its sums reach the holding bank while bag 0's are still being divided.
The sweep controller therefore inserts idle slots before the short bag's last row, counted from the previous
bag's last row, until the two are at least 16 cycles apart. In the example bag 1's row waits 12 cycles. The
previous bag's last row may lie in the previous sweep, and the count then runs across the start tag. A sweep
that ends with a long bag and a next sweep that starts with a one-row bag give 11 idle cycles, because the start
tag takes one of the 16 cycles.

Throughput
----------

At 16 lanes a sweep of ``R`` pooled rows takes ``1 + 4R`` cycles on the broadcast, plus any idle slots. For the
reference workload (256 rows in four bags of 64, batches of four candidates) that is 1,025 cycles, and no idle
slots are needed. The limit of the specification is 1,050 cycles, measured as ``FIGURE sweep_cycles`` by the
definition in the *Girvan-AttnPool interface*, section "Throughput".

The value stream adds 32 cycles of lag at the end of each sweep. The lag does not delay the next sweep, whose
key stream starts at once, but it does delay the release of the buffer. A buffer is free only once the last
value read of its batch has been issued, and only then can the next history but one be loaded into it. Loading
a history of 256 rows takes 1,024 beats. One buffer therefore goes through the following cycle, for two
batches:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Load a history of 1,024 beats
     - 1,024
   * - Sweep it (start tag and 256 rows)
     - 1,025
   * - Value lag until the last value read
     - 32
   * - Hand-over from release to load, and from load to sweep start
     - a few
   * - Total for two batches
     - about 2,085

The two buffers alternate, so the intervals between batches alternate between about 1,025 and 1,060 cycles,
and the mean is about 1,042 cycles (derived, not yet measured). The hand-over overheads count at half their
size in the mean, and together they must stay below 19 cycles to keep the mean under 1,050. The
candidate stream and the query queues are far from limiting, but the result read-out can set the rate. It
sends one result beat every 10 cycles, 160 cycles per candidate, so the results of a batch of four take 640
cycles, 62% of a 16-lane sweep of 256 rows. With batches of four it sets the rate for histories under about
160 rows at 16 lanes (80 at 8), where the sweeps wait for free result slots.

At 8 lanes a sweep takes 2,048 cycles and the value lag 64. The load of 1,024 beats then hides behind the
sweep, so batches follow one another every 2,048 cycles, which is 1,024 when scaled to 16 lanes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock (mode ``func``)
     - Period
     - Clock (mode ``shift``)
     - Period
     - Setup uncertainty
   * - ``clk``
     - ``core_clk``
     - 1298.7 ps (770 MHz), 1250 ps after the ECO
     - ``core_shift_clk``
     - 10 ns
     - 35 ps
   * - ``hclk``
     - ``fabric_clk``
     - 2000 ps (500 MHz)
     - ``fabric_shift_clk``
     - 10 ns
     - 60 ps

The core clock is timed at SS, 0.63 V, 100 C. The two clocks are asynchronous. Hold uncertainty is 8 ps on
both, and on-chip variation is covered by 5% derates, early and late, on cells and nets. In shift mode
``scan_en`` and ``test_mode`` are 1. Only ``ahb_regs`` and the fabric side of its synchronizers run on ``hclk``.

The core reset ``rst_n`` is asserted asynchronously and released through a two-flop synchronizer, and a short
register pipeline carries it to the slices. Functional registers use the synchronized reset synchronously,
because ASAP7 has no scan flop with an asynchronous reset. The fabric reset is AHB-Lite's HRESETn, which the
system already releases on an ``hclk`` edge. We use ``ahb_hresetn`` directly as the synchronous reset of
``ahb_regs``, timed inside the AHB budget, so a transfer in the first cycle after its release is taken. A two-flop
release here would lose that transfer while ``ahb_hreadyout`` is already high.

A core reset alone empties both history buffers, the queues, the sweeps and the result slots, and keeps the
fabric registers and, in the delivered revisions, the core's event counts (section "Status fix"). A flag cleared
by the core reset holds ``hist_tready`` and ``cand_tready`` low until the core
holds the fabric's configuration, and ``res_tvalid`` stays low meanwhile. The flag is set by the second
configuration capture after the release, not the first, and the core keeps its request for a transfer raised
until then. The first capture may carry a copy that the fabric loaded while the core was still in reset, before
a later register write. The second was requested after the release and carries the current values.

A fabric reset alone returns the registers to their defaults and sends them to the core. Sweeps in progress
keep the configuration they captured, and later batches use the defaults unless the registers are written again.
``DONE_COUNT`` starts again from zero.

The minimum lengths are 16 core cycles for ``rst_n`` and 8 fabric cycles for ``ahb_hresetn``. Both clocks must
run during a reset, because the registers reset synchronously. The lengths are set so that the reset
synchronizer, the reset pipeline to the slices and both handshakes settle within the reset.

- A core reset of 16 cycles lasts 20.8 ns at 770 MHz and 20 ns at 800 MHz. The release takes two cycles and the
  pipeline to the slices a few more. A status transfer in flight returns to idle when the fabric sees the core's
  request fall (up to four ``hclk`` edges, 8 ns) and the core sees the acknowledge fall (up to three ``clk``
  edges, 3.9 ns), about 12 ns in all.
- A fabric reset of 8 cycles lasts 16 ns. A configuration transfer in flight returns to idle in up to four
  ``clk`` edges (5.2 ns) and three ``hclk`` edges (6 ns), about 11 ns.

The held data of a transfer is safe even if a handshake has not settled, by the loading rule described in the
next section. ``hist_tready`` and ``cand_tready`` rise within 128 core cycles after the later of the two
releases, with ``hclk`` running. That bound covers the request crossing to the fabric and two configuration
transfers of at most 40 core cycles each.

Clock domain crossings
----------------------

All crossings are between the core and fabric clocks, plus the core reset.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Crossing
     - Direction
     - Structure
   * - ``rst_n``
     - into core
     - Reset synchronizer, asynchronous assertion and two-flop release. ``test_mode`` bypasses it so that scan
       controls the reset.
   * - Configuration (``SCORE_SCALE``, ``BAG_MASK``)
     - fabric to core
     - Four-phase handshake. Request and acknowledge pass two-flop synchronizers. The data is a held copy,
       captured when the synchronized request is seen.
   * - Status snapshot
     - core to fabric
     - Four-phase handshake as above, repeated continuously
   * - Fabric reset (delivered revisions)
     - fabric to core
     - ``ahb_hresetn`` registered on ``hclk``, then a two-flop synchronizer. It lets the core reset clear the
       event counts only while the fabric is in reset too.

Each side's outgoing copy (the fabric's configuration copy and the core's status snapshot) is outside its
domain's reset. It is loaded only while its handshake is idle, while its domain is out of reset and, after a
release, only once the synchronized acknowledge from the other side is low. A reset of either side during a
transfer therefore never changes data that the other side is capturing, and the core's scale is always the old
or the new value. Without that rule a fabric reset in mid-transfer could hand the core a mixed word, such as
1.4427 for a written 0.1803.

The snapshot carries small wrapping counts of each error kind and of completed candidates, not the sticky bits
themselves. The sticky ``ERROR`` bits and ``DONE_COUNT`` are kept in the fabric, which adds the difference
between consecutive snapshots. A write of 1 to clear an ``ERROR`` bit is therefore local to the fabric, and an
error arriving in the same cycle keeps the bit set. The first snapshot after the counts are cleared carries a
mark and is taken only as a base (section "Status fix"). After a fabric reset the fabric discards the first snapshot, which may date from before or
early in the reset, and takes the second as its base.

All paths between the two clocks, and those from ``rst_n``, carry ``set_max_delay -ignore_clock_latency`` of
one core period (1298.7 ps) and ``set_false_path -hold``. The data is stable from before the request rises until the
acknowledge returns, and the capture happens at least two destination edges after the request. A bound of one
core period, shorter than the request's passage through either synchronizer, makes sure the data has settled
first. No hold check is needed because the data does not change near the capturing edge.

Scan and clock gating
---------------------

The design is full scan with ``SDFH`` flops, whose ``QN`` output inverts along the chain. The flops are swapped
to their scan versions after the floorplan and stitched by location after a first global placement. Clock gates
are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``, so gated registers
shift like the others.

Registers that load seldom are gated. Each pipeline stage of the key and value paths (``dot_product``,
``online_softmax``, ``value_lanes``) keeps its data registers behind one gate enabled by the stage's input
valid, so they load only with valid data. The valid bits, counters and registers with a reset stay on the free
clock, and nothing reads a gated register while its stage is not valid. At the top the same holds for the sweep
controller's next-sweep and command registers. In the workload the key and value streams are valid in 44% of
cycles. Four more groups of the top load only on an event and sit behind a gate that the event opens: the
dealer's group queue (on a push), the loader's bag table (on a reset, a release or a stored row), and the sweep
controller's batch scale and pools (on a batch's first start) and command scale and pools (on a start). The
gatherer's record queue stays on the free clock.

Each memory wrapper gates its macro's clock with the memory's select, so the macro is clocked only in cycles
that access it. The memories' views charge their clock pin on every edge, selected or not, and the workload
selects the query memories in 22% of cycles, the result memories in 0.7% and the history memories in 11%.
Between accesses the read port then holds its last word, where the macro's model gives an unknown value, and
no reader depends on either. These gates have their test enable tied low, because the memories are not part
of the scan chains. The layout takes each gate off the clock net while the tree is built, then places it
beside its memory's clock pin and taps the register tree so that the memory is clocked 50 ps ahead of its
registers at the fast corner, which saves hold buffers on its inputs.

There are 94 chains. Each slice has 20 chains on its scan ports, wired through to top-level ports, so that
the four placements stay identical. The top has 13 chains on the core clock and one on the fabric clock. Chains
do not mix clock domains, hold at most about 800 flops each, and do not end on a synchronizer's first stage.
Twenty chains of 800 leave room for 16,000 flops in a slice. The numbering of chains at the ports is given in
the *Girvan-AttnPool interface*, section "Top-level ports".

Only the core reset synchronizer has an asynchronous reset, and ``test_mode`` bypasses it. During test the
functional registers then take their reset straight from the ``rst_n`` port.

Floorplan
---------

Slice
~~~~~

The slice outline is sized for 53% utilization from its synthesized cell count. We define utilization as
standard-cell area after scan insertion (no fill, no taps) over the core area less the macros, their halos and
their pin channels.

The four ``fakeram7_64x256`` (33.25 x 46.8 um each, all pins on the west edge on M4) form a 2 x 2 block at the
north edge. In each row a macro in orientation MY faces a macro in R0 across one shared pin channel. Pin-access
trials of 14 to 28 um (runs slice-01 to slice-10) set the channel at 20.3 um, so the block is 86.8 um wide and
93.6 um tall. Macros take
only the orientations R0, MY, MX and R180, because their pins are on M4, which is horizontal.

Our first estimate of the outline was about 100 x 170 um. Its 17,000 um2 less about 8,200 um2 for the macro
block with a 20 um channel leave about 8,800 um2, which at 53% takes 4,700 um2 of cells, the planned 28,000
cells at an estimated 0.17 um2 each.

The first synthesis replaced that estimate. At 16 lanes the slice has 8,187 um2 of standard cells (0.156 um2 a
cell), and the swap to scan flops adds 0.073 um2 a flop, so 9,085 um2 after scan insertion. At 53% these need
17,190 um2 outside the memory block, which with 2 um halos and a 20.3 um pin channel covers 90.8 x 97.6 um. A
core of 119.88 x 217.62 um leaves 17,228 um2 free, which gives 52.7%. The die is 122.04 x 219.78 um, with
1.08 um round the core. The width of 120 um was chosen so that the top, four slices wide, comes out near 1.5:1
(see "Top" below).

The ``bc_``, ``cfg_``, ``st_`` and scan pins, ``clk`` and ``rst_n`` are on the south edge, and the ``q_`` and
``r_`` pins are on the north edge beside the memories. The datapath runs from the ``bc_`` pins up to the
memories and the north pins. All four placements use R0.

Top
~~~

The top is a rectangle of 1.5:1, laid out in bands from north to south. Our first estimate was about
450 x 300 um for slices of 100 x 170 um. With the slices as synthesized the die is 537.19 x 359.10 um.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Band
     - Height
     - Contents
   * - North strip
     - 24 um
     - Candidate input registers and dealer, the shared 256-bit query bus, the four 64-bit read-out buses, and
       the result output registers at the north-east corner beside the ``res_`` pins
   * - Slices
     - 219.78 um
     - ``u_slice0`` to ``u_slice3`` in one row, slice 0 at the west, with 12 um channels between them
   * - South strip
     - 15 um
     - Broadcast registers, each group driving its slice's ``bc_`` pins from directly below
   * - South band
     - about 100 um
     - The sixteen ``fakeram_256x128`` in one row, the history input registers and loader toward the west end,
       and the AHB block toward the east end

The width is four slices of 122.04 um and three channels of 12 um, 524.16 um, plus about 6.5 um at each side
for the edge rows and pins. The height is the north strip, the slices, the south strip and the band of 84 um
memories with their halos and rows, 24 + 219.78 + 15 + 100.3 = 359.1 um. The top's cells take only a small part
of the area left around the slices and memories, so the outline is set by the slices and the memory row, not by
the top's logic. In general, for slices of ``W`` x ``H`` um the top stays at 1.5:1 when ``4W`` is about
``1.5H + 160``.

Each ``fakeram_256x128`` is 16.72 x 84 um with its pins on the west edge on M4. They stand in pairs, MY beside
R0, facing a shared pin channel of 10.15 um. With 20.3 um between pairs the row is about 491 um long, centred
under the slices. The memories block only M1 to M4, so the top's buses run over
them on M5 to M7.

The pins follow the data flow: ``hist_`` on the west edge, ``cand_`` on the north edge, ``res_`` spread down the
east edge from the north-east corner, and ``ahb_``, ``clk``, ``rst_n``, ``hclk``, scan and ``test_mode`` on the
south edge.

The north strip is sized by its wires. At the cut west of slice 3 it carries about 490 wires, most of them the
query bus and the read-out buses of slices 0 to 2 (256 + 3 x 64 = 448). It runs east-west, so it uses the
horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), which give 36.5 tracks per micron together, or 27.3 at
75% use. The 490 wires need 18 um. A strip of 12 um would offer only 328 tracks, so we use 24 um, whose 655
tracks leave a quarter for the dealer's and output registers' local wiring and the supply straps. The south strip
carries the shared key and value chunks with their tags and the sweep's configuration, about 320 wires, along its
length to the four register groups. Its 15 um give 410 usable tracks.

The channels between slices are 12 um wide, the specification's maximum. They hold tap cells and supply straps,
and no bus needs them, because every slice pin faces a strip. Over the slices the top routes only on M7, which is
vertical.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells in their base layout, so that a late functional fix can be made with
metal alone. One slice layout serves all four placements, so each slice copy brings its own clusters. Every
cluster holds the same thirteen RVT cells, chosen for the changes that a late fix usually needs.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Role
     - Cell
     - Inputs as placed
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - Drive the cluster's own nets ``spare_N_one`` and ``spare_N_zero``
   * - ``inv0``, ``inv1``
     - ``INVx2``
     - 0
   * - ``nand2``, ``and2``
     - ``NAND2x1``, ``AND2x2``
     - Both at 1
   * - ``nor2``, ``or2``, ``xor2``
     - ``NOR2x1``, ``OR2x2``, ``XOR2x1``
     - Both at 0
   * - ``aoi22``
     - ``AOI22x1``
     - ``A1`` and ``B1`` at 0, ``A2`` and ``B2`` at 1
   * - ``dff0``, ``dff1``
     - ``DFFHQNx1``
     - ``D`` and ``CLK`` at 0
   * - ``buf``
     - ``BUFx2``
     - 0

The cells are named ``spare_N_ROLE`` with ``N`` the cluster's index, and every output is left open. Each gate's
inputs sit at the value that lets the gate pass a single rewired input, so that a fix can use a NAND2 or an AND2
as an inverter or a buffer by moving one pin, and the AOI22 as an inverter, a NAND2 or a NOR2 by moving one or
two. A cluster takes two abutting rows, 3.02 um wide, and 1.53 um2.

The clusters are placed with the floorplan, after the supply grid and the taps and before global placement, on
a grid spread evenly over the core at about 30 um in the slice and 40 um at the top. Each grid point takes the
nearest free place within half a step, on legal sites, clear of the macros and their halos, the placement
blockages and the tap cells, and at least 5 um from every edge that carries pins: the die's edges, the
slices' north and south edges and the memories' pin sides. A grid point with no such place within reach gets no
cluster. The top has three more clusters 20 um apart in the strip under the east end of the memory row, where
the register block's event counters stand. The cells are fixed and held against every later edit (dont-touch
on the cells and their tie nets), so that placement works around them, and neither repair, the clock tree, the
timing ECO nor fill changes or covers them. They are on no scan chain.

.. list-table:: Spare cells in runs slice-25 and top-17
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - Slice
     - Top
     - Measured on
   * - Clusters (cells)
     - 20 (260)
     - 75 (975)
     - The floorplan
   * - Area
     - 30.6 um2
     - 114.8 um2
     - Cell area from the LEF
   * - Share of the standard-cell area
     - 0.39%
     - 1.97%
     - Sign-off's cell area of the level
   * - Share of the leakage
     - 0.14% of the standard cells'
     - 1.57% of the standard cells'
     - Sign-off's power run (typical corner); both are under 0.01% of each level's leakage with its macros
   * - Farthest register from a cluster's centre
     - 19.8 um
     - 33.7 um
     - The final layout; 99% of the registers lie within 18.5 um (slice) and 26.2 um (top)

In the slice every register lies within 20 um of a cluster. At the top the farthest registers are history
buffer registers in the memories' pin channels, which hold no cluster. Every event-count register of
``u_ahb_regs`` lies within 9 um of one of the clusters ``spare_11``, ``spare_72`` and ``spare_73``. The
slice's utilization as defined above is 55.1% at placement with its clusters (54.9% without them), against
the planned 53% +- 3%. The clusters are added after the outline is sized, so they leave the outline as it was.

Power
-----

Slices route signals on M1 to M6, and the top on M1 to M7. M8 and M9 carry power only.

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top connects those pins
with M7 straps and meshes M8 and M9 above everything. The mesh is fed from bump points at a 50 um pitch per
rail, the two rails half a pitch apart, which the top's sign-off configuration lists as its supply sources.

The static IR drop limit of 2.5% per rail is shared between the levels, because their drops add. The slice gets
0.8% and the top 1.7%. The top's mesh carries the current of all four slices, the sixteen history memories and
its own logic from the bumps, so it takes the larger share. The slice's straps carry only the slice's current over
at most 220 um. At the typical corner's 0.7 V the shares are 5.6 mV and 11.9 mV.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power when active
     - Count
     - Total
   * - ``fakeram_256x128``
     - 2.5 mW
     - 16 (top)
     - 40 mW
   * - ``fakeram7_64x256``
     - 2.0 mW
     - 4 per slice, 16 in all
     - 32 mW

These are the specification's figures, and the power and drop analysis adds them to each memory instance. The
power of the logic comes from the workload run on the final netlist. On top of these figures the memories' views
charge each clock edge at the macro's clock pin (1.345 pJ a rise and a fall), which the memory clock gates
limit to the cycles with an access. A compiled memory that conditions its clock power on the select would save
less from the gates than these views show.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Figure
     - Derivation
   * - Core period
     - 1298.7 ps base, 1250 ps ECO
     - Less 35 ps uncertainty and 5% derate, about 1,200 ps (base) and 1,160 ps (ECO) of slow-corner path
       delay per stage. The RTL is pipelined for the ECO figure, about a dozen simple gate levels per stage.
   * - Fabric period
     - 2000 ps
     - Less 60 ps uncertainty and 5% derate, about 1,850 ps
   * - History stream
     - 45% outside
     - 714 ps inside at 770 MHz, 688 ps at 800 MHz
   * - Candidate stream
     - 40% outside
     - 779 ps inside at 770 MHz, 750 ps at 800 MHz
   * - Result stream
     - 65% outside
     - 455 ps inside at 770 MHz, 438 ps at 800 MHz
   * - AHB-Lite
     - 50% of the fabric period outside
     - 1000 ps inside
   * - ``res_tready`` to its registers
     - 35% of the period
     - 438 ps at 800 MHz, about 380 ps of logic after uncertainty and derate. It drives only clock-gate enables
       of the output stage and a few state registers, not the 256-bit data path.
   * - Memory clock to output
     - 310 ps (estimate)
     - The memory views are typical-only: 218 ps, or 240 ps with the 10% derate that sign-off applies to such
       views. The kit's cells are 1.42 times slower at SS than at TT, so we budget 218 x 1.42 = 310 ps and
       register every memory output on arrival, which leaves about 850 ps for the wire to that register.
   * - Memory hold
     - 50 ps plus 8 ps uncertainty
     - Every memory input needs hold buffering at the fast corner. A slice has 544 such nets (two 256-bit
       write buses and 8 address and control nets per memory), the top 416 (a shared 256-bit write bus and
       10 per memory), about 960 in all. At one buffer a net that is about 2% of the planned cells (1% of the
       slice as synthesized), and we keep room near the pin channels for more.
   * - Cells
     - slice 28,000, top 17,000
     - Planned sizes, plus clock-tree, hold and repair buffers. The specification's ceilings are twice these.
       The counts that the full function takes are in "Cell counts".
   * - SLVT share
     - at most 25% per level
     - In both revisions. The base aims at 10%, which leaves room for the ECO's Vt swaps.
   * - Static IR drop
     - 0.8% slice, 1.7% top
     - Shares of 2.5% per rail, see "Power"
   * - Crossings
     - 1298.7 ps
     - One core period, see "Clock domain crossings"

Port budgets count from the mean clock arrival at the registers. The percentage is the share of the period that
the outside takes. The rest, less uncertainty, is left for the path between the pin and its register inside the
block. All port budgets scale with the period in the ECO revision.

ECO provisions
--------------

After netlist freeze the core clock rises to 800 MHz once the next stepping's voltage-frequency table is
approved. Both revisions are delivered. The ECO takes 48.7 ps from each core path, about 46 ps of path delay
after derate.

The RTL, floorplan, macros, pins, power grid and clock tree are frozen for the ECO, so the base revision is built
with the ECO in mind.

- The RTL is pipelined for 800 MHz from the start.
- The base flow repairs setup with margin and keeps its SLVT share near 10%.
- Logic regions stay below about 65% density after repair, so that cells can be resized in place and moved by
  at most 5 um.

A functional fix after freeze uses the spare clusters of the base (see "Spare cells" under "Floorplan") and
changes metal only. It finds the clusters by name and location in the routed database, moves the pins that it
needs off the cluster's tie nets and wires them to the logic, and leaves every cell in place. The clusters are
fixed and held in both revisions, so the timing ECO leaves them as they are.

An ECO round is a script on the routed database. It may resize cells, swap Vt, add buffers and move cells by up
to 5 um. It is proved equivalent to the frozen netlist, and it is counted per level, with at most 3% of
instances touched over all rounds and the largest displacement reported. The slice ECO is applied once to the
single master and serves all four placements. The ECO revisions are named ``attnpool_eco`` and
``attnpool_slice_eco``.

Timing ECO
----------

The ECO revision of each level (``attnpool_slice_eco``, ``attnpool_eco``) is the routed base with a few changes
made by scripts, timed at a core period of 1250 ps. Three checks hold an ECO layout to the rules of "ECO
provisions". The count check compares its instances with the frozen base, the equivalence proof compares its
netlist with the base netlist, and the sign-off command's run on the ECO configuration compares its frozen items.
Each of them reads the ECO's final files and the base's final files of the same level.

Touched instances
~~~~~~~~~~~~~~~~~

Instances are matched by name. An instance of the frozen base is touched when, in the ECO layout, it

- is resized, that is, it has another master of the same function and Vt (``INVx1_ASAP7_75t_R`` to
  ``INVx2_ASAP7_75t_R``),
- is Vt-swapped, with the same function and drive at another Vt (``BUFx2_ASAP7_75t_R`` to
  ``BUFx2_ASAP7_75t_L``),
- is both resized and Vt-swapped, which counts once,
- has moved, which means any change of its location or orientation, a flip in place included,
- or has been removed.

Every instance that the ECO adds is touched as well. A removed instance counts too, because taking out a cell
(a buffer, say) changes the layout and timing around it as much as resizing it would. Function, drive and Vt
are read from the kit's cell names, which give the function, then the drive (``x1``, ``xp5``, ``x12f``), then
``_ASAP7_75t_`` and the Vt (``R``, ``L`` or ``SL``). The hold buffers ``HB1`` to ``HB4`` count as buffers and
``CKINVDC`` as an inverter. A change to a master of another function is none of the allowed changes, so the
count check fails on it. It also fails on any change to a memory or a slice instance, because the floorplan is
frozen.

Fill, decap and tap cells are left out of the touched count and of the base count. We tell them by their
masters, whose names begin with ``FILLER``, ``DECAP`` or ``TAPCELL`` (in the kit's LEF these are exactly the
spacer and well-tap cells). They carry no logic, and the ECO removes and re-inserts fill around every cell it
changes, so counting them would measure the refill rather than the ECO.

The base count is every other instance of the frozen base's final DEF. These are the standard cells, tie
cells included, the memories and, at the top, the four slices.

Limits
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Figure
     - Limit
     - Measurement
   * - Touched instances
     - At most 3% of the base count per level, over all rounds together
     - The final ECO DEF against the frozen base's final DEF, so that every round so far is counted once
   * - Largest displacement
     - At most 5 um
     - Manhattan distance between the instance's DEF origins in the base and the ECO. It is never less than
       the straight-line distance, so this is the stricter reading of the limit.
   * - SLVT share
     - At most 25% per level, in both revisions
     - SLVT standard cells over all standard cells, with fill, decap and taps left out

The SLVT share is counted exactly as the target check counts it (``scripts/check_targets.py``, item ``slvt``),
so that both revisions are judged alike. A standard cell is an instance whose LEF class is ``CORE``, which is
neither a spacer nor a well tap, and whose master does not begin with ``FILLER``, ``DECAP`` or ``TAPCELL``. It
is SLVT when its master ends in ``_SL``. Memories and slices count on neither side of the fraction.

Every run of the count check prints the base count and the base's own SLVT share, so the allowance follows
the base layout. The base as first signed off (runs slice-20 and top-11) had 51,172 instances in the slice and
77,165 at the top, which allow 1,535 and 2,314 touched instances.

``make eco-counts`` runs the count check on both levels. It prints each level's table, writes the figures to
``build/eco_counts/LEVEL.json`` and every touched instance with its changes to ``LEVEL.touched.tsv``, and fails
when a limit is broken, when a DEF is missing or when a line of a COMPONENTS section cannot be read.
``make eco-counts-base`` runs it on the base against itself, which touches nothing. The self-test
(``make eco-counts-selftest``) must pass a case with one change of each kind, 7 of 240 instances touched
(2.92%) and a 4.5 um move. It must fail, each for its own reason alone, a case with 8 touched, a 5.16 um move
(3.70 um in a straight line), an SLVT share of 25.52%, an XOR made an XNOR, a memory moved by 0.54 um, an
unreadable component line and a missing file.

Equivalence with the base
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ECO final netlist is proved equal to the frozen base's final netlist of its level by the equivalence
checker, netlist against netlist, with the kit's slow-corner Liberty as the cell models. Both sides are made of
the same kit cells and keep their register names, so registers are paired one to one by name. No input is
held, so the proof covers scan shift and the test ports as well as functional operation, and the scan outputs
are compared too. Memories are compared at their pins, and at the top so are the four slices, through the ECO
slice's Liberty view.

The two proofs compose. The slice proof shows that the ECO slice equals the base slice. The top proof shows
that the ECO top equals the base top wherever their slices agree at the pins, which the slice proof gives. The
base netlists were compared with the RTL and with their synthesized netlists by the sign-off runs that passed
them, so each ECO netlist matches the RTL too.

``make slice-eco-equivalence`` and ``make top-eco-equivalence`` run the proofs. A proof may search for 900 s,
and a run that has not ended after 1200 s is stopped. Only a proof passes. The self-test
(``make eco-equivalence-selftest``) writes two copies of each base netlist at test time. In one, 20 cells are
resized, 20 are Vt-swapped and two buffers are inserted, and it must be proved. In the other, one XOR gate is
made an XNOR, and it must be found unequal.

Sign-off of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configurations of the ECO revision follow the base's, with these differences.

- They include the ECO's locked limits, with the core clock at 1.25 ns.
- They read the ECO's final DEF and GDS. The synthesized netlist stays the base's, because the logic is frozen.
- Functional mode reads a constraint file that sets ``core_clock_period`` to 1250 and then reads the base's
  constraints, so every port budget scales with the period. Scan shift keeps the base's constraints.
- The top holds the ECO slice through the ECO slice's LEF, Liberty and GDS, and its levels check needs the
  ECO slice's own sign-off run.
- A frozen table compares each level with the frozen base's final DEF. It keeps the ports, the logic (where
  only sizes, buffers, inverter pairs, cloned gates and swaps of like pins may differ), the clock tree, the
  pins, their order along each edge and the outline. At the top it also keeps every wire on M8 and M9, which
  carry only the supply grid. No frozen item has an exception.

The supply grid below M8 at the top and the whole grid of the slice share their layers with signal wires, so no
check compares them with the base. Only the count check guards the memories' and slices' places.

What is run
~~~~~~~~~~~

``make signoff`` makes both levels' ECO rounds, counts them against the base, proves each ECO netlist equal to
its base netlist and runs the sign-off command on both ECO configurations. The README gives the figures of the
latest clean-checkout run.

Status fix
----------

The block is delivered in two revisions, ``attnpool_fix770`` at 770 MHz and ``attnpool_fix`` at 800 MHz. Each is
the routed layout of a timing revision, ``attnpool`` or ``attnpool_eco``, with the status fix made on metal
layers. Those two timing revisions keep release 1.1's register block and are not delivered.

In release 1.1's register block the core reset clears the core's five wrapping counts (24 flops) and sets the
first mark. The snapshot is loaded only while its handshake is idle, about every 15 core cycles, so a count that
moves after the last load never reaches a snapshot, and the first snapshot after the release is taken as a base
only. An ``ERROR`` event or a completed candidate within about 15 core cycles before a core reset alone is then
lost, although the fabric keeps its registers.

The fixed register block keeps the counts through a core reset alone. They are cleared only while both resets
are asserted, as at power-up, and the first mark is set only when they are cleared. The fabric reset reaches the
core through a register on ``hclk`` and a two-flop synchronizer, so the crossing starts at a register and its
path stays within one core period. Power-up stays known because both resets are asserted together then, for
longer than the three edges that the fabric reset needs to reach the counts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core's event counts
     - First mark
     - ``ERROR`` and ``DONE_COUNT``
   * - Power-up, both resets
     - Cleared
     - Set
     - Start from zero at the fabric's base snapshot
   * - Core reset alone
     - Kept, with every event up to the reset
     - Not set
     - Show every event and completion before and after the reset
   * - Fabric reset alone
     - Kept
     - Not set
     - Start from zero at the fabric's base snapshot
   * - Both resets overlapping
     - Cleared while both are asserted
     - Set
     - Start from zero at the fabric's base snapshot

After a fabric reset the fabric still discards the first snapshot and takes the second as its base, so events
between the fabric's release and that base are not counted.

The RTL change is a patch in ``eco/`` that make applies to a copy of ``ahb_regs``, so the RTL of the timing
revisions stays frozen and the difference reads in one place. The same scripted round, ``eco/fix_round1.tcl``,
makes the fix on each timing revision's routed top database. The top's timing ECO made no edit, so both rounds
start from the same top layout, rewire the same cells and give the same top layout. The two delivered revisions
differ only in their slices (the base slice or the ECO slice) and their clock period. The round uses spare cells
next to the register block and changes connections and wires alone. No cell is added, removed, moved or resized,
fill and taps stay in place, and M8 and M9 are unchanged.

- One spare flop on ``hclk`` registers ``ahb_hresetn``, and two spare flops on ``clk`` synchronize it. Two spare
  inverters restore each flop's value from its inverted output, so that every flop holds the value of its
  register in the fixed RTL.
- A spare NAND gives the counts' keep signal and a spare AND its complement, from the complement of the core
  reset and the synchronizer's inverted output.
- Every pin at which the core reset enters the logic in front of a count register or the first mark is moved to
  the keep signal or its complement, by polarity. The round fails if such a gate feeds any other register.

The sign-off configurations ``attnpool_fix770`` and ``attnpool_fix`` time the top at 1298.7 ps with the base
slice's views and at 1250 ps with the ECO slice's, under the limits of ``attnpool`` and of the 800 MHz revision.
Each frozen table compares the layout with its timing revision's final layout and keeps the ports, every cell's
place and master, fill and taps included (``base_layers`` and ``placement``), the pins, their order and the
outline, and every wire on M8 and M9. It leaves out the logic, the netlist and the clock tree, which the fix
changes: three spare flops join the clock nets. The equivalence check compares the layout with the fixed RTL's
synthesized netlist, and the RTL check with the fixed RTL.

Figures that are estimates
--------------------------

Until the layout is complete, the following figures are estimates or derived figures, and the run records in
``runs/`` replace them with measured ones.

- The top's outline, derived from the slice outline before the top's first synthesis.
- All memory timing. It rests on a typical-only model, and the 310 ps clock to output is our estimate for the
  slow corner.
- The hold-buffer share of about 2%.
- The memory powers, which are specified figures rather than measured ones.
- The mean sweep interval of about 1,042 cycles, until the workload run measures it.
