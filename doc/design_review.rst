Girvan-AttnPool design review
=============================

The plan of Girvan-AttnPool was reviewed independently before any design work, from the requirements and the
plan alone. The review worked concrete cases through the plan (area and pin counts against the floorplan, budgets
across boundaries and corners, the clock and power plans, and the design's own hazards) and kept only the faults
that a failing case could show. Rows R1 to R14 are from that review and rows S1 to S5 from a second pass over
the fixed plan. Each fix is part of the design as the specification and the *Girvan-AttnPool interface* describe
it.

Tests are named by the testbench run (``+test=NAME``) and, within the review run, by the case. Layout and
synthesis checks are named by the run whose record in ``runs/`` shows them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan called the whole result exact and independent of row order. A 64-row bag whose maximum row
       comes first gave 1.0, and the same rows with the maximum last gave 1.609 (FP64: 1.607), because weights
       more than 15 below the maximum truncated to zero in a 16-bit weight.
     - serious
     - Only the score is exact. The softmax result is defined by the row recurrence, which the model replays.
       The weight is widened to UQ1.19, ``L`` to 9.19 bits, and each term is truncated to 24 fraction bits. The
       interface states an error bound against an FP64 softmax.
     - ``+test=review``, case R1: the bag in both orders, bit for bit against the model and within the bound
       against FP64
   * - R2
     - A masked or empty bag was never written, so its words returned the slot's previous candidate, or X after
       reset. With ``BAG_MASK`` = 0b1110 and a one-row history in bag 0 the sweep had no rows, sent nothing,
       and the result stream hung.
     - serious
     - Each sweep begins with a start tag, even without rows, carrying the mask of present bags. The slice
       keeps it with the result slot and reads absent bags as zero.
     - ``+test=review``, case R2: bag 3 empty, ``BAG_MASK`` = 0b1110 with one row in bag 0, and
       ``BAG_MASK`` = 0
   * - R3
     - The normalizer read the bag's sum ``L`` from the key side, which had already moved on. With four 64-row
       bags, chunks 1 to 3 of bag 0 were divided by bag 1's first weight. With one-row histories the first
       candidate was off by up to a factor of 2.
     - serious
     - The lag queue carries each row's weight, rise and last-of-bag flag, and with the bag's last row its final
       ``L`` and NaN flag.
     - ``+test=workload``, and ``+test=review``, case R3: four 64-row bags, then eight one-row histories
   * - R4
     - Handing the sums over one chunk per cycle forced the normalizer to produce 16 BF16 quotients per cycle,
       about 14,000 to 24,000 cells.
     - serious
     - A 64-entry holding bank, four quotients per cycle over 16 cycles, and idle slots that keep bag ends at
       least four row slots apart.
     - ``+test=review``, case R4: bags of 1, 2, 3 and 250 rows and the reverse. Cell count per unit at the
       first synthesis.
   * - R5
     - Four memories 33.25 um wide, with pins on the west edge, do not fit along a 97 um slice edge.
     - serious
     - A 2 x 2 memory block at the slice's north edge, MY facing R0 across a shared pin channel whose width a
       pin-access trial sets. The slice outline is re-derived.
     - Slice floorplan and global route without overflow at the memory pins. The CI floorplan check of the
       orientations.
   * - R6
     - A 12 um north strip had to carry about 487 wires (the query bus and three read-out buses) on 328 usable
       M4 and M6 tracks.
     - serious
     - A strip of about 24 um, and a top outline of about 450 x 300 um.
     - Top global route without overflow in the strip
   * - R7
     - The estimate at 16 value lanes is 38,000 to 44,000 cells per slice, far above the planned 28,000, so the
       sizing rule may pick 8 lanes and 2,048-cycle sweeps.
     - serious
     - The first synthesis runs at 16 lanes and sets ``VALUE_LANES``. The throughput limit is scaled to 16
       lanes, and the floorplan is sized from the count.
     - First synthesis count per unit at 16 lanes and at the chosen setting
   * - R8
     - AHB-Lite releases HRESETn on an HCLK edge, and a two-flop release lost the first transfer while
       HREADYOUT was already high.
     - serious
     - ``ahb_hresetn`` is a synchronous input of the fabric domain, timed in the AHB budget and used directly.
     - ``+test=fabric_reset``: AHB write in the first cycle after the reset rises, then read back
   * - R9
     - A fabric reset during a configuration transfer changed the held data while the core captured it, giving a
       mixed word such as 1.4427 for a written 0.1803.
     - serious
     - Each side's outgoing held copy is outside its domain's reset and is loaded only while its handshake is
       idle.
     - ``+test=core_reset`` and ``+test=fabric_reset``: each reset at minimum length in each cycle of a
       configuration and a status transfer. The batch's scale and mask are always an old, new or default value,
       never a mix.
   * - R10
     - With the status as a refreshed snapshot, a cleared ``ERROR`` bit could reappear, a new error could be
       lost, and either reset alone left registers that contradicted the specification.
     - serious
     - Sticky bits and ``DONE_COUNT`` are kept in the fabric. Snapshots carry wrapping counts, the first
       snapshot after a reset is a base only, and a set wins over a clear.
     - ``+test=errors``: a clear of ``ERROR`` while a new error arrives. ``+test=core_reset`` and
       ``+test=fabric_reset``: each reset alone in a status transfer, after errors and completions.
       ``+test=resets``: both resets together.
   * - R11
     - After a core reset alone, a one-row history and a candidate sent at once could start a sweep before the
       configuration was sent again, with the default mask and scale.
     - serious
     - A core flag, set by a configuration capture after the reset, holds ``hist_tready`` and ``cand_tready``
       low. The interface bounds the delay at 128 core cycles.
     - ``+test=core_reset``: traffic in the first cycle after a core reset, with non-default ``BAG_MASK`` and
       scale written during the reset
   * - R12
     - ``sweep_cycles`` could be met by one history and a long batch, which never reloads a buffer.
     - minor
     - The figure is defined over eight back-to-back 256-row histories, each with a batch of four, all streams
       always valid.
     - ``+test=workload``
   * - R13
     - The memories' typical-only view plus 10% gives 240 ps clock to output, but the kit's cells are 1.42
       times slower at SS, so about 310 ps is realistic.
     - minor
     - A budget of 310 ps, every memory output registered on arrival, and memory figures marked as estimates.
     - Placed timing of paths launched by memories, reported against 310 ps
   * - R14
     - Every memory input needs a hold buffer at the fast corner (50 ps hold plus 8 ps uncertainty), about 960
       nets, which were not budgeted.
     - minor
     - About 2% of cells added to the cell and density budgets.
     - Hold-buffer count after clock-tree synthesis
   * - S1
     - Idle slots after a short bag did not separate its end from the previous bag's end. With bag 0 of 64 rows
       and bag 1 of one row, bag 1's sums reached the holding bank 4 cycles after bag 0's, while the normalizer
       needs 16.
     - serious
     - Idle slots go before the short bag's last row, counted from the previous bag's end, also when that lies
       in the previous sweep, until the two are at least four row slots apart.
     - ``+test=review``, case "bag shapes": a 64-row bag followed by a one-row bag, and a sweep ending with a
       long bag followed by a sweep starting with a one-row bag
   * - S2
     - A new ``SCORE_SCALE`` could apply to the last rows of the previous history, because the scale switched on
       ``cfg_`` at the sweep start while the previous sweep's last scores were still in the pipeline.
     - serious
     - The scale belongs to the start tag (``cfg_scale`` is read with ``bc_start``) and travels down the
       pipeline with the sweep's rows.
     - ``+test=review``, case "scale between histories": ``SCORE_SCALE`` changed between two back-to-back
       histories
   * - S3
     - After a core reset the first batch could run with an outdated configuration. The fabric loaded its copy
       and raised its request while the core was in reset, and writes during that time were lost to the first
       capture.
     - serious
     - The ready flag is set only by the second configuration capture after a core reset, and the core keeps
       its request raised until then.
     - ``+test=core_reset``: a configuration written during the core reset is used by the first batch after
       it, also with the reset in each cycle of a configuration transfer
   * - S4
     - A reset made the handshake look idle, so a held copy could change while the other side captured it.
     - serious
     - Loading of each outgoing copy is blocked while its domain is in reset and, after the release, until the
       synchronized acknowledge is low.
     - ``+test=core_reset`` and ``+test=fabric_reset``: each reset at minimum length in each cycle of a
       transfer, with both resets together in ``+test=resets``. A zero-delay simulation cannot show a word torn
       mid-capture, so that part rests on the crossing check. ``+test=resets`` starts from a random state
       (seed 3); the bench holds the RTL assertions off until ``rst_n`` first rises
   * - S5
     - The first status snapshot after a fabric reset could date from before or early in that reset, so
       ``DONE_COUNT`` jumped and errors appeared or vanished.
     - serious
     - After a fabric reset the first snapshot is discarded and the second is taken as the base.
     - ``+test=fabric_reset``: a 10 us fabric reset while the core completes candidates, and a fabric reset in
       each cycle of a status transfer. ``+test=core_reset``: a core reset in each cycle of a status transfer
