Release 1.0: sign-off of both revisions from a clean checkout
=============================================================

The release run started from a fresh clone of commit ``33b1d45`` with an empty build folder. ``make signoff``
built the base and the ECO revision of both levels from the committed files, then ran the project's checks
and the four sign-off configurations. The layouts it built are the ones of runs ``slice-21``, ``top-13``,
``slice-eco-1`` and ``top-eco-1``: their DEFs equal the working copies' line for line, dates aside.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make layout``: synthesis, both base levels to GDS, slice views, both ECO rounds to GDS
     - built
     - 6.3 min
   * - Flat timing, base (1298.7 ps) and ECO (1250 ps), both modes at both corners
     - pass
     - 27 s each
   * - Scan shift through every chain, base and ECO netlists
     - 20 of 20 slice chains and 94 of 94 top chains, in each revision
     - 617 s and 633 s
   * - Four-state reset check: RTL, base netlists, ECO netlists
     - 9 of 9 runs each
     - 3 s, 240 s, 228 s
   * - ECO counts, equivalence of each ECO netlist with its frozen netlist
     - pass (slice 37 touched, top 1)
     - 8 s, 2 s, 3 s
   * - Target checks, clock reports
     - pass
     - 20 s, 19 s
   * - Self-tests of flat timing, scan shift, both reset checks, targets, ECO counts and ECO equivalence
     - each failed its bad input, as it must
     - 3.6 min in all

Those 20 steps passed in the first 40 minutes. The four sign-off runs of that same ``make signoff`` stopped
at once, because they were given ``--record`` and ``--release`` together, and the command answers that a
release compares its figures with a record written in a run of its own. Each configuration was then run
twice from the same clone: once with ``--record`` through ``make signoff-slice`` and its kin, which wrote
``runs/signoff.csv``, and once with ``--release``. The ECO slice's first record run failed on power and drop:

.. code-block:: text

   FAIL  power   fail period/clk: the workload test=workload runs clk at 1.298 ns, and the mode func signs
                 it off at 1.25 ns; pass the bench that period in power.workload
   ERROR ir      error run: the workload's power is not known

The ECO configurations now run the workload at 1250 ps (``+period_ns=1.25``, commit ``d1f7f9b``), which the
clone took by a fast-forward before the ECO runs that count. The base runs are of ``33b1d45``; the ECO runs
of ``d1f7f9b``, whose only change to what they read is that setting.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``attnpool_slice``
     - ``attnpool``
     - ``attnpool_slice_eco``
     - ``attnpool_eco``
   * - Record run (``--record``)
     - SIGNOFF PASS, 28 checks, 25 min
     - SIGNOFF PASS, 29 checks, 58 min
     - SIGNOFF PASS, 29 checks, 26 min
     - SIGNOFF PASS, 30 checks, 56 min
   * - Release run (``--release``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, 54 min
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 56 min
   * - Period
     - 1298.7 ps
     - 1298.7 ps
     - 1250 ps
     - 1250 ps
   * - Setup, worst over modes and corners
     - +57.9 ps
     - +57.7 ps
     - +27.0 ps
     - +40.6 ps
   * - Hold, worst over modes and corners
     - +10.5 ps
     - +1.9 ps
     - +10.5 ps
     - +1.9 ps
   * - Static IR drop (limit)
     - 0.381% (0.8%)
     - 0.757% (1.7%)
     - 0.396% (0.8%)
     - 0.780% (1.7%)
   * - Power on the workload
     - 29.4 mW
     - 204.6 mW
     - 30.2 mW
     - 209.6 mW
   * - Clock latency, skew, port skew (slow corner)
     - 428, 60, 45 ps
     - 595, 194, 41.5 ps
     - 428, 60, 45 ps
     - 595, 194, 41.5 ps
   * - Placed cells, synthesized cells
     - 46,206; 38,449
     - 41,792; 21,635
     - 46,206; 38,449
     - 41,793; 21,635
   * - DRC windows drawn, router violations
     - 51 of 252, 0
     - 378 of 1,890, 0
     - 51 of 252, 0
     - 378 of 1,890, 0

The top's worst hold, +1.9 ps at the slow corner in both modes, is a scan hop into
``u_history_buffer.g_memory[12].arrival_word[46]``, whose flops sit behind one of the history buffer's clock
gates. The flow's own timing read that end at 10.5 ps, so the ECO round that padded the top's thinnest hold
end, by the flow's reading, did not reach it. The top's register skew, 194 ps at the slow corner, comes from
the same gated branches. The clock check holds only the port registers to the mean (41.5 ps against 5% of the
period), and it passes.

The run times were taken with two and at times three sign-off runs side by side at ``-j 5``. The top's release
run was stopped once after 8 minutes, when three runs together left 6 GB of memory free, and started again
once the ECO slice's release run had ended.

