Girvan-AttnPool integration notes
=================================

Girvan-AttnPool is delivered as one hard block, ``attnpool``, with its four slices and sixteen history memories
inside. It is placed once in each compute tile. Its die is 537.03 x 341.28 um (run top-13). It takes
user-history rows and candidate queries on two AXI4-Stream inputs, returns pooled BF16 vectors on a third, and is
programmed over AHB-Lite. It is delivered in two revisions with the same outline, pins and power grid,
``attnpool_fix770`` at 770 MHz and ``attnpool_fix`` at 800 MHz. Each is the routed layout of a timing revision
(``attnpool`` at 770 MHz, and ``attnpool_eco``, the timing ECO at 800 MHz) with a fix of the status counts made
on metal layers. The timing revisions themselves are not delivered. These notes give what the tile must provide
and what it gets.
Port and register details are in the *Girvan-AttnPool interface*.

Release 1.3
-----------

Release 1.3 changes nothing at the block's edge. The outline, pins, pin order, bumps and supply grid are those
of release 1.0. What changes for the tile is the 770 MHz revision, which now carries the status fix as the
800 MHz revision did in release 1.2. In both delivered revisions the core's event counts are kept through a core
reset alone and cleared only while both resets are asserted, as at power-up, so ``ERROR`` and ``DONE_COUNT``
show every event and completion made before a core reset alone. The recommended power-up sequence below asserts
both resets together, which the fix needs to start its counts from zero. Releasing them in either order is fine.

Each delivered revision is its timing revision's layout with seven spare cells and 31 gate pins rewired near
the register block. It has the same cells in the same places, and its views differ from the timing revision's
only in the netlist and in the parasitics and timing of the nets that changed (*Girvan-AttnPool specification*,
section "Status fix"). The 770 MHz revision's layout is release 1.2's base layout with that change, and the
800 MHz revision is unchanged from release 1.2.

Spare cells stand in clusters of thirteen on a grid of about 30 um in the slice and 40 um at the top, with three
more clusters under the register block (*Girvan-AttnPool specification*, section "Spare cells"). Each cluster
holds two-input gates of both polarities, two inverters, an AOI22, an XOR, two flops and a buffer, with every
input tied by the cluster's own tie cells and every output open. They are on no scan chain and are held against
repair and the ECO rounds. The slice has 20 clusters (260 cells, 0.39% of its cell area) and the top 75 (975
cells, 1.97%), and their leakage is 0.14% and 1.57% of each level's standard cells' (runs slice-25 and top-17).
Seven of the top's spares now serve the fix in both delivered revisions.

The figures below are sign-off's, from the clean-checkout run of commit ``7775dc4`` (runs slice-25,
slice-eco-5, fix770-1 and fix-1). The top met 1250 ps without any change, so both delivered revisions share one
top layout, and the slice's ECO revision carries 82 threshold swaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Mean clock arrival at the top's registers, ``clk``, slow corner
     - 577 ps
     - 548.6 ps
   * - Register skew at the top, slow corner
     - 57.1 ps
     - 67.7 ps
   * - Port registers from the mean, slow corner
     - 27.3 ps
     - 37.4 ps
   * - Mean clock arrival at the slice's registers from its ``clk`` pin, slow corner
     - 322 ps
     - 325.1 ps
   * - Power of the block on the workload, 770 MHz / 800 MHz
     - 137.2 / 139.5 mW
     - 136.6 / 139.0 mW
   * - Power of one slice, 770 MHz / 800 MHz
     - 20.3 / 20.8 mW
     - 20.2 / 20.6 mW
   * - Static IR drop, top share (limit 1.7%), 770 MHz / 800 MHz
     - 0.561% / 0.577%
     - 0.547% / 0.562%
   * - Static IR drop, slice share (limit 0.8%), 770 MHz / 800 MHz
     - 0.295% / 0.307%
     - 0.326% / 0.338%

Every figure in the table is sign-off's. At the fast corner the flow's clock report of the final layouts
(``make top-clocks``) reads a mean arrival of 303 ps at the top's registers and 173 ps in the slice.

Release 1.1
-----------

Release 1.1 changes nothing that the tile sees at the block's edge. The outline, pins, pin order, bumps and
supply grid are those of release 1.0, and the abstract LEF of each level, in both revisions, is byte for byte
the same. The timing views, netlist, parasitics and GDS change, because the memories' clocks are now gated by
their selects, the key and value pipelines' registers by their stages' valid flags, four groups of the top's
registers by their load enables, and the clock tree was built again, with the slices' clock pins fed from the
top's register tree after it. Memory clock gates hold a memory's read data between accesses, which no port
shows. The figures below are from the sign-off runs of the clean-checkout run of commit ``68089eb`` (runs
slice-24, top-16, slice-eco-4 and top-eco-4). In that run the top met 1250 ps without any change, so the top's
layout is the same in both revisions; the slice's ECO revision carries 183 threshold swaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Mean clock arrival at the top's registers, ``clk``, slow / typical / fast
     - 595 / 425 / 328 ps
     - 577 / 422 / 332 ps
   * - Register skew at the top, slow corner
     - 194 ps
     - 57.1 ps
   * - Port registers from the mean, slow corner
     - 41.5 ps
     - 27.3 ps
   * - Mean clock arrival at the slice's registers from its ``clk`` pin, slow / fast
     - 428 / 204 ps
     - 322 / 170 ps
   * - Power of the block on the workload, 770 MHz / 800 MHz
     - 204.6 / 209.6 mW
     - 137.2 / 139.5 mW
   * - Power of one slice, 770 MHz / 800 MHz
     - 29.4 / 30.2 mW
     - 20.3 / 20.8 mW
   * - Static IR drop, top share (limit 1.7%), 770 MHz / 800 MHz
     - 0.757% / 0.780%
     - 0.561% / 0.577%
   * - Static IR drop, slice share (limit 0.8%), 770 MHz / 800 MHz
     - 0.381% / 0.396%
     - 0.295% / 0.307%

The power saved by the memory clock gates rests on the memories' views, which charge the clock pin on every
edge. A compiled memory whose views condition clock power on the select would show a smaller saving, and the
tile's power budget should use that memory's figures. The sections below give release 1.0's detailed
figures where they name a 1.0 run; ``make handoff`` writes release 1.1's views.

Pins
----

Every signal pin is a 24 nm wide, 400 nm long shape on the routing track grid, reaching the die edge, on M4 on
the west and east edges and on M5 on the south and north edges. The pin scripts place them in the order of the
table, and the positions below are read off the final DEF of run top-13, in um from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 9 7 54 30

   * - Edge
     - Layer
     - Ports, in order
     - Position
   * - west
     - M4
     - ``hist_tdata`` bits 0 to 127 upwards, ``hist_tvalid``, ``hist_tready``, ``hist_tlast``,
       ``hist_tuser``, ``hist_tdata`` bits 128 to 255
     - y 4.19 to 108.11, handshake at y 55.36 to 56.94
   * - north
     - M5
     - ``cand_tdata`` bits 0 to 127 eastwards, ``cand_tvalid``, ``cand_tready``, ``cand_tlast``,
       ``cand_tdata`` bits 128 to 255
     - x 8.75 to 387.18, handshake at x 196.52 to 199.45
   * - east
     - M4
     - ``res_tvalid``, ``res_tready``, ``res_tlast``, ``res_tuser``, ``res_tdata`` bits 0 to 255, downwards
       from the north-east corner
     - y 339.18 down to 276.30
   * - south
     - M5
     - Scan chains 0 to 19, 20 to 39, 40 to 59 and 60 to 79, each group below its slice, ``scan_in`` and
       ``scan_out`` of a chain side by side
     - x 31.21 to 133.79, 155.63 to 258.20, 280.04 to 382.62, 404.22 to 486.97
   * - south
     - M5
     - ``scan_en``, ``test_mode``, chains 80 to 86, ``rst_n``, ``clk``, ``hclk``, ``ahb_hresetn``, chains 87
       to 93
     - x 260.27 to 276.78, ``clk`` at x 268.76
   * - south
     - M5
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``,
       ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - x 490.28 to 532.76

The block has 1,063 signal pins and no supply pins on its edges. The supply is reached from above (see
"Power").

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
     - Notes
   * - ``clk``
     - 770 MHz (1298.7 ps, base), 800 MHz (1250 ps, ECO revision)
     - 100 MHz
     - Core clock, timed at SS, 0.63 V, 100 C, with 35 ps setup and 8 ps hold uncertainty
   * - ``hclk``
     - 500 MHz
     - 100 MHz
     - AHB-Lite fabric clock, asynchronous to ``clk``, 60 ps setup and 8 ps hold uncertainty

The block has its own clock trees behind both pins. Both clocks must run during a reset, because the registers
reset synchronously. ``hclk`` must also run while the core comes out of reset, because the core waits for its
configuration from the fabric side. ``hclk`` must run at its rated frequency whenever ``clk`` runs in functional
operation. The status snapshot carries 4-bit and 8-bit wrapping counts, so with ``hclk`` stopped, 16 error events
of one kind or 256 completions leave ``ERROR`` and ``DONE_COUNT`` as they were.

The insertion delay from each pin to the top's registers is given below, from the clock report of the final
layout of run top-13, midway between early and late arrival. The slices' registers are reached through each
slice's ``clk`` pin (274.9 to 288.0 ps at the slow corner) and the slice's own tree, which takes 283.1 ps on average
(271.6 to 332.7 ps) from an ideal edge at that pin (run slice-21). They therefore arrive about 20 to 33 ps
before the mean of the top's registers. The top's registers spread over 188.1 ps at the slow corner, while its
port registers, which the budgets count from, lie within 82.9 ps (561.8 to 644.7 ps).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Earliest to latest (ps)
     - Skew (ps)
   * - ``core_clk``
     - slow
     - 9,772
     - 591.0
     - 550.2 to 738.2
     - 188.1
   * - ``core_clk``
     - fast
     - 9,772
     - 323.1
     - 301.4 to 375.3
     - 73.9
   * - ``fabric_clk``
     - slow
     - 189
     - 215.1
     - 213.8 to 215.9
     - 2.1
   * - ``fabric_clk``
     - fast
     - 189
     - 119.1
     - 117.8 to 120.0
     - 2.3

The Liberty views carry the insertion delay as the clock tree paths of ``clk`` and ``hclk`` (see "Hand-off
views").
In the tile, both pins are sinks with these insertion delays. The tile's registers that exchange data with the
block should be clocked at about the block's mean register arrival, because the port budgets count from there.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Minimum length
     - Effect
   * - ``rst_n``
     - Active low, asserted asynchronously, released in any phase of ``clk``
     - 16 ``clk`` cycles
     - Empties the history buffers, queues and results. Keeps the registers and the status counts behind
       ``ERROR`` and ``DONE_COUNT``.
   * - ``ahb_hresetn``
     - Active low, synchronous to ``hclk``, released on an ``hclk`` edge as AHB-Lite does
     - 8 ``hclk`` cycles
     - Returns the registers to their defaults. Sweeps in progress keep their configuration.

A core reset of 16 cycles lasts 20.8 ns at 770 MHz and 20 ns at 800 MHz, and a fabric reset of 8 cycles lasts
16 ns. ``rst_n`` reaches only the block's two-flop reset synchronizer, and ``ahb_hresetn`` is timed as an AHB-Lite
input. Either reset may be applied alone at any time. No stream port accepts a beat while the logic behind it is
in reset. For power-up we recommend this sequence:

1. Start ``clk`` and ``hclk``, with ``scan_en`` and ``test_mode`` low.
2. Hold ``rst_n`` and ``ahb_hresetn`` low for at least 16 ``clk`` and 8 ``hclk`` cycles.
3. Release ``ahb_hresetn``, then ``rst_n`` (or both together).
4. Wait for ``hist_tready`` and ``cand_tready`` to rise, or for ``STATUS`` bit 5. This takes at most 128
   ``clk`` cycles after the later of the two releases.

If the fabric is still in reset when the core is released, the core waits for the fabric's release as well.
A transfer on AHB-Lite in the first cycle after ``ahb_hresetn`` rises is taken.

Histories and batches are paired by their count since the last core reset. After a core reset alone, both the
history and the candidate source start again with history 0 and batch 0. A history or batch that was partly
sent when the reset came is lost and must be sent again from its start.

Port budgets
------------

Each budget is the share of the clock period that the outside takes, counted from the mean clock arrival at the
block's registers. The rest belongs to the block, from which it still loses the clock uncertainty. Every input
has a minimum delay of 0, so the tile's data may not change before that mean arrival. The budgets scale with
the period. For example, ``hist_tdata`` in the ECO revision leaves the tile 0.45 x 1250 = 562.5 ps from its clock
edge to the pin, and the block 687.5 ps from the pin to its register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside
     - Outside and inside at 1298.7 ps
     - Outside and inside at 1250 ps
   * - ``hist_*``
     - west
     - ``clk``
     - 45%
     - 584.4 ps, 714.3 ps
     - 562.5 ps, 687.5 ps
   * - ``cand_*``
     - north
     - ``clk``
     - 40%
     - 519.5 ps, 779.2 ps
     - 500.0 ps, 750.0 ps
   * - ``res_*``
     - east
     - ``clk``
     - 65%
     - 844.2 ps, 454.5 ps
     - 812.5 ps, 437.5 ps
   * - ``ahb_*``, ``ahb_hresetn`` included
     - south
     - ``hclk``
     - 50%
     - 1000 ps, 1000 ps
     - 1000 ps, 1000 ps
   * - ``scan_in``, ``scan_out``, chains 0 to 92
     - south
     - ``clk``
     - 50%
     - 649.4 ps, 649.4 ps
     - 625.0 ps, 625.0 ps
   * - ``scan_in``, ``scan_out``, chain 93
     - south
     - ``hclk``
     - 50%
     - 1000 ps, 1000 ps
     - 1000 ps, 1000 ps

``rst_n`` is bounded, not clocked: its path to the reset synchronizer may take at most one core period (1298.7 ps
or 1250 ps) without clock latency, and has no hold check. ``scan_en`` and ``test_mode`` are held at 0 in
functional operation and are static. The crossings between the two clocks inside the block are bounded by one
core period in the same way.

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load, clocks and resets included. The result
stream's 65% outside is for the ranking MLP at the far end of the tile, on an unretimed link whose latency the
tile schedule fixes. Inside the block ``res_tready`` therefore reaches only clock-gate enables and a few state
registers. In scan shift every port is timed against the 100 MHz shift clock with 50% outside, 5000 ps on each
side.

Streams
-------

The streams are AXI4-Stream with ``tvalid`` and ``tready``. The exact bit layout is in the *Girvan-AttnPool
interface*.

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 25 25

   * - Stream
     - Edge
     - Unit of transfer
     - ``tuser``
     - ``tlast``
   * - ``hist_``
     - west
     - A row of four beats (two key, two value), up to 256 rows in bag order
     - Bag of the row, 2 bits, read on the row's first beat
     - Last beat of a history
   * - ``cand_``
     - north
     - A query of two beats
     - none
     - Last candidate of a batch, read on its second beat
   * - ``res_``
     - east
     - Sixteen beats per candidate, bag 0 to 3, four chunks each
     - ``{bag, chunk}``, 4 bits
     - Last beat of a candidate

Batch ``b`` of candidates is pooled against history ``b``, and results come out in candidate order. The two
input streams must be fed independently, so that neither source waits for the other. A batch can run ahead of
its history by at most 64 queries per slice plus one candidate in the register slice at the pins, and the
histories can run two ahead of their batches. For example, a tile that holds a history back until its batch of
300 candidates is sent waits forever, because the block takes 257 of them and then keeps ``cand_tready`` low
until the history comes. A batch of ``n`` candidates costs ``ceil(n/4)`` sweeps of its history. ``res_tvalid``
stays high until the beat is taken, and the result beat does not change meanwhile. Faulty histories (too many
rows, bags out of order, a history ending mid-row) are accepted, the faulty rows are dropped, and each case is
counted in ``ERROR``.

The block is built with 8 value lanes. At the reference load of 256-row histories in four bags and batches of
four, it pools one batch every 2,048 ``clk`` cycles (bench run ``+test=workload``, commit ``ab824b7``), and the
result stream is then busy about 3% of the time.

Programming
-----------

The registers are 32-bit words on AHB-Lite, written with ``ahb_hsize`` = 2. The slave has no wait states and
always answers OKAY.

1. After reset, wait for ``STATUS`` bit 5 (the core holds the configuration). ``STATUS`` is not refreshed while
   the core is in reset and shows the core again within 40 ``clk`` cycles after ``rst_n`` rises, so after a
   core reset the bit is read only from then on.
2. Write ``SCORE_SCALE`` (offset 0x004) and ``BAG_MASK`` (offset 0x008).
3. Send histories and candidates.
4. Read results from the result stream. ``DONE_COUNT`` (0x014) counts candidates whose last beat was taken, and
   ``ERROR`` (0x010) holds sticky error bits, cleared by writing 1.

``SCORE_SCALE`` is the FP32 factor that turns a score into a base-2 logit. The default ``0x3E38_AA3B`` is
log2(e)/8 for 64-dimension queries at temperature 1. For a temperature of 2 it is half that, ``0x3DB8_AA3B``.
``BAG_MASK`` bit ``k`` set pools bag ``k``, and a cleared bit gives sixteen zero words for that bag.

A batch uses the values that the core holds when the batch's first sweep starts. A single write reaches the core
within 40 ``clk`` cycles when no other transfer is in flight, and any write within 80. A batch that starts
inside that window may use the old value of a register, but never a mix of old and new bits. To be sure that a
new configuration applies, write it while the block is idle (``STATUS`` bit 31 clear) and wait 80 ``clk``
cycles (about 52 ``hclk`` cycles) before sending the next history.

Test
----

The block has 94 scan chains on ``scan_in`` and ``scan_out``, 20 per slice, 13 on the top's core clock and one on
the fabric clock. The slice chains hold 548 or 549 flops, the top's core chains 751 or 752 and the fabric chain
189 (run top-13), so a full load takes 752 shift cycles, 7.5 us at 100 MHz. In shift mode ``scan_en`` and
``test_mode`` are 1. ``scan_en`` is also the test enable of every clock gate, and ``test_mode`` bypasses the core
reset synchronizer so that the reset can be driven from ``rst_n`` directly. In functional operation both must be
held at 0.

Power
-----

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh. It has no layer left for tile wires
across it. Its netlist has no supply ports. The two rails, ``VDD`` and ``VSS``, are the mesh itself, and the
abstract LEF gives every supply shape as a pin of its rail.

The mesh is fed from bumps on M9 at a 50 um pitch per rail, the two rails half a pitch apart. Each bump column
stands over three M9 straps of its rail, 1.6 um wide and 6 um apart, so that a 16 um pad covers all three. The
tile's bump plan must put each rail's bumps over its own straps at least this densely.

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 straps (x, um)
     - Bump centres (um)
     - Bumps
   * - ``VDD``
     - 19, 25, 31, then every 50 um
     - x = 25 + 50i (i from 0 to 10), y = 25 + 50j (j from 0 to 6)
     - 77
   * - ``VSS``
     - 44, 50, 56, then every 50 um
     - x = 50 + 50i (i from 0 to 9), y = 25 + 50j (j from 0 to 6)
     - 70

Sign-off fed the mesh at 1,155 ``VDD`` and 990 ``VSS`` points under these bumps, every 4 um along each strap
under a pad (floorplan of run top-13). The ``VSS`` straps end 6.25 um lower than the ``VDD`` straps at the
north edge, so the top row of ``VSS`` bumps has fewer points.

The static IR drop budget of the block is 2.5% per rail from its bump points to the cells. The chip's own drop up
to the bumps is outside this budget. The drop and power figures below were measured by the release sign-off runs of both
revisions (run record "Release 1.0: sign-off of both revisions from a clean checkout").

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured on the workload
     - Run
   * - Slice, inside its own grid
     - 0.8%
     - 0.381% (2.7 mV) at 770 MHz; 0.396% at 800 MHz
     - Commit ``33b1d45``, run slice-21; commit ``d1f7f9b``, run slice-eco-1
   * - Top, from the bumps to the slices and cells
     - 1.7%
     - 0.757% at 770 MHz; 0.780% at 800 MHz
     - Commit ``33b1d45``, run top-13; commit ``d1f7f9b``, run top-eco-1
   * - Both, per rail
     - 2.5%
     - 1.14% at 770 MHz; 1.18% at 800 MHz
     - Sum of the two

On the sustained workload at 770 MHz the block took 204.6 mW and each slice 29.4 mW; at 800 MHz each slice took
30.2 mW and the block 209.6 mW (the same release runs). The memory figures are specified ones:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each when active
     - Count
     - Total
   * - ``fakeram_256x128`` (history buffers)
     - 2.5 mW
     - 16
     - 40 mW
   * - ``fakeram7_64x256`` (query queues, result buffers)
     - 2.0 mW
     - 16 (4 per slice)
     - 32 mW

Hand-off views
--------------

``make handoff`` builds the views of the two delivered revisions into ``build/handoff/fix770`` (770 MHz) and
``build/handoff/fix`` (800 MHz), and those of the timing revisions into ``build/handoff/base`` and
``build/handoff/eco``, one folder for each level (``attnpool``, and ``attnpool_slice`` for flat timing or a later rebuild of the top).
``make handoff-fix770`` builds the 770 MHz revision alone. Each view is made from the level's final routed database
and final files, and a missing one stops the build. Each revision's folder has a generated ``manifest.txt`` with
the size and SHA-256 of every file and the commit that made them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Final layout. The top's holds the slice layout, placed four times. The memories are the kit's abstract
       macros, whose cells are empty, so their layout must come from the memory supplier.
   * - ``LEVEL.v``
     - Final netlist with scan chains, clock trees and repair buffers. The top's instantiates ``attnpool_slice``,
       whose netlist is in the slice's folder, and the memories, which have none.
   * - ``LEVEL.lef``
     - Abstract: outline, signal pins, supply pins with every supply shape, and every used layer blocked over
       the die
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the level's own nets
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, written out from the source constraints

Each corner's Liberty view and SPEF come from a session of their own, with only that corner's libraries loaded,
because a session with several corners gives the fast view the slow clock-to-output and hides hold misses in
the tile. The view is written from the functional constraints without their ``set_driving_cell`` lines, with
clocks propagated and no source latency, so its arcs count from the clock pin and include the block's own tree.
The top's view is timed with the slice views that its layout was built with. Path exceptions that end on a
clock group (the crossing bounds) are left out of the model, which concerns only paths inside the block. The
Liberty area is the placed cell area, and the outline is in the LEF.

The ASAP7 platform has one set of extraction rules, with a single model, and the sign-off command times every
corner with that set too. There are no minimum or maximum RC rules. Each corner's SPEF is therefore extracted
with the same rules in that corner's session, and the three files of a level hold the same parasitics.

The source constraints take their port budgets from a sign-off helper that finds the mean clock arrival on
the layout. The hand-off constraints are written out with that resolved: each port delay names the register clock
pin nearest the mean arrival over the slow and fast corners, so the files read without the helper. Driving
cells are named without a library, so that a session with one corner's libraries finds them. For the ECO
revision the same source constraints are read with ``core_clock_period`` set to 1250, so the clock, every
functional budget and the crossing bound of both modes come out at 1250 ps.

The views of both revisions were built by ``make handoff`` in about two minutes on 4 threads, the base from
runs slice-21 and top-13 and the ECO revision from runs slice-eco-1 and top-eco-1. A second build of the base
and of the ECO slice gave the same checksums for every file. Each slice's LEF and three Liberty views came out
byte for byte equal to the views that the top of its revision was built with, and the ECO top's LEF equals the
base top's. In every view of both levels and both revisions, each clock-to-output arc and each
setup-plus-hold window is longer at slow than at typical and longer at typical than at fast. This was compared
at every table entry where the three corners' tables have the same indices, and at the smallest slew and load
where they do not. The top's ``rst_n`` arc is a setup bound alone, with no window, and is left out of that
comparison. The top's main figures, at the smallest slew and load of the tables, are the same in both
revisions to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Arc (ps)
     - slow
     - typ
     - fast
   * - ``clk`` tree path, shortest to longest
     - 362.8 to 718.3
     - 277.8 to 501.3
     - 227.5 to 374.9
   * - ``hclk`` tree path, shortest to longest
     - 168.2 to 188.4
     - 124.4 to 138.9
     - 98.8 to 110.1
   * - ``clk`` to ``res_*``
     - 671.9 to 757.9
     - 483.5 to 540.0
     - 375.6 to 415.2
   * - ``clk`` to ``hist_tready``, ``cand_tready``
     - 811.0, 852.1
     - 564.6, 594.8
     - 425.6, 447.7
   * - ``hclk`` to ``ahb_hrdata``
     - 483.7 to 556.9
     - 335.7 to 390.9
     - 250.2 to 298.1
   * - Minimum period of ``clk``
     - 1072.6
     - 770.3
     - 716.0

The hand-off functional constraints of the base slice were read once into OpenSTA with the slice's netlist and
slow SPEF, on run slice-20. They gave the same worst setup and hold slack as the source constraints, and port
paths within 0.3 ps. That comparison has not been repeated on run slice-21.

The ECO slice's slow view was timed alone in OpenSTA at 1250 ps, with the slice's port budgets of half a
period on each side counted from its reference register, which the view reaches 283.0 ps after the ``clk`` pin.
Every port meets setup, the worst input (``q_data[120]``) by 169.5 ps and the worst output (``r_data[28]``) by
181.0 ps, and in the fast view every port meets hold, the worst (``bc_key_data[49]``) by 29.5 ps. The same two
ports timed on the ECO slice's own netlist and parasitics, in its own constraints, keep 130.5 and 126.9 ps. The
view thus reads 39 and 54 ps more slack there than the netlist, so flat timing stays the reference for paths
across a slice's edge. The LEF and Liberty views have not been used in a tile.

ECO revision
------------

The ECO revision, ``attnpool_eco`` with ``attnpool_slice_eco``, runs the core clock at 1250 ps. The RTL,
floorplan, macros, pins, power grid and clock tree are frozen, so the outline, the pins, the bumps and the LEF
are the base revision's, and only the timing views, the netlist and the parasitics change. An ECO round may
resize cells, swap Vt, add buffers and move cells by up to 5 um. It is proved equivalent to the frozen netlist,
touches at most 3% of the instances of a level over all rounds, and keeps the SLVT share of each level at 25%
or less (*Girvan-AttnPool specification*, section "ECO provisions"). The slice ECO is made once and serves all
four placements.

In release 1.1 the base slice meets 1298.7 ps with 38.8 ps to spare and misses 1250 ps in the flow by 17.6
ps, on the bag normalizer's third stage. Its round (run slice-eco-4, as slice-eco-2 of the first release
run) swapped the threshold voltage of 183 slice cells within their footprints. The top's round (run
top-eco-4) found no setup miss at 1250 ps, with 30.3 ps by its own timing against its margin of 30 ps, and
changed nothing, so the top's ECO layout is its base layout; sign-off reads +26.8 ps of setup on it at
1250 ps. In the first release run (run top-eco-2) the round had swapped 5 cells on the paths from
``res_tready`` into the result output's clock gate. Flat timing of the ECO revision passes at 1250 ps (setup
+16.7 ps, hold +11.4 ps). Release 1.0's rounds (runs
slice-eco-1 and top-eco-1) had swapped 37 slice cells and put one delay cell at the top (run record "Timing
ECO, round 1: threshold swaps at 800 MHz").

The counts below are read off the final DEFs of release 1.1 by ``make eco-counts``.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances touched (limit 3%)
     - Largest displacement (limit 5 um)
     - SLVT share, base (runs slice-24, top-16)
     - SLVT share, ECO (limit 25%)
   * - ``attnpool_slice``
     - 183 of 45,559 (0.40%)
     - 0 um
     - 4.75%
     - 4.96%
   * - ``attnpool``
     - 0 of 40,126
     - 0 um
     - 1.52%
     - 1.52%

Delivered revisions
-------------------

The 770 MHz revision, ``attnpool_fix770``, holds the base slice and the base top with the status fix, at
1298.7 ps, and the 800 MHz revision, ``attnpool_fix``, the ECO slice and the same top at 1250 ps. The fix was
made by one round on each timing revision's routed top, which rewired seven spare cells next to the register
block and 31 gate pins, and changed wiring on M1 to M6 and vias V1 to V5 alone (run records "770 MHz revision:
the status fix on metal layers" and "800 MHz revision: the status fix on metal layers"). No cell was added,
removed, moved or resized, so the outline, pins, LEF, bumps and grid are the timing revisions', and each slice
folder in the hand-off holds its timing revision's slice views. In the clean-checkout run of ``7775dc4`` sign-off
of ``attnpool_fix770`` passed 30 checks (run fix770-1) with setup +62.1 ps and hold +11.0 ps at 1298.7 ps, and
the block draws 136.65 mW on the workload at 770 MHz. Sign-off of ``attnpool_fix`` passed 30 checks (run fix-1)
with setup +45.0 ps and hold +11.0 ps at 1250 ps, and the block draws 138.96 mW at 800 MHz. ``make handoff-fix770``
and ``make handoff-fix`` build their views into ``build/handoff/fix770`` and ``build/handoff/fix``.

Crosstalk noise
---------------

No glitch-noise (crosstalk) analysis runs on either level. Sign-off times setup and hold on extracted wires
and checks slew, capacitance and fanout, but it has no noise check, and the flow runs none either. The router
has a guard of its own that buffers resets, nets into hardened blocks and wires over them against switching
neighbours. That guard is a repair rule, not an analysis. It is on in the slice, whose flow keeps the
router's default, so the slice's reset, the memories' inputs and the wires over the memories get it. We
did not count what it added there. At the top it is off from global placement on, because in run top-11 it
took every net into a slice pin for a net into a block, and global route buffered 18,929 nets although no
limit asked for it (run record "Base: repair and hold buffers cut at their causes").

The design is synchronous. A glitch on a data net does harm only if it has not died out by the capturing
edge, while a glitch on an asynchronous input can do harm at any time. These are the block's asynchronous
inputs, all of them at the top level:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Net
     - Driven by
     - Taken in by
   * - ``rst_n``
     - the tile
     - the asynchronous clears of the two-flop reset synchronizer (and its bypass gate in test mode); a
       glitch low resets the core
   * - ``cfg_req``, fabric to core
     - a register on ``hclk`` in ``u_ahb_regs``
     - two-flop synchronizer ``u_cfg_req_sync`` on ``clk``
   * - ``cfg_ack`` and ``core_request``, core to fabric
     - registers on ``clk`` in ``u_ahb_regs``
     - ``u_cfg_ack_sync`` and ``u_core_request_sync`` on ``hclk``
   * - ``st_req``, core to fabric
     - a register on ``clk`` in ``u_ahb_regs``
     - ``u_st_req_sync`` on ``hclk``
   * - ``st_ack``, fabric to core
     - a register on ``hclk`` in ``u_ahb_regs``
     - ``u_st_ack_sync`` on ``clk``
   * - ``cfg_held`` (36 bits) and ``snapshot_held``
     - registers that hold still while their handshake runs
     - the other clock's registers, only after the request has passed its synchronizer

A glitch on one of the handshake lines can be taken as a false phase of its four-phase handshake. The
slice has one clock and takes its reset already synchronized, so it has no asynchronous input.

This leaves two things to the integrator. The tile's own noise analysis must cover the block's pins, above all
``rst_n``, where a glitch acts without a clock edge, and ``clk`` and ``hclk``, where a glitch is an extra edge.
``rst_n`` should come from a register or a reset synchronizer of the tile, not from logic. If the handshake
nets inside the block are to be checked too, that analysis must take them from the hand-off SPEF, which carries
coupling capacitance (2,008,660 coupling entries in the top's slow SPEF of the base revision, built from run
top-13). ``scan_en`` and ``test_mode`` are static in functional operation, and ``ahb_hresetn`` is timed as a
synchronous input.

Estimated figures
-----------------

The following figures in these notes are estimates, not measurements.

- All memory timing, which rests on a typical-only memory model with a 10% derate each way. We budget 310 ps
  of clock to output at the slow corner, and the hand-off timing views rest on the same model.
- The macro powers, which are specified figures.
