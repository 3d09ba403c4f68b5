Release 1.1: sign-off of both revisions from a clean checkout
=============================================================

The third release run
---------------------

The release's figures come from a fresh clone of commit ``68089eb`` with an empty build folder, run with
``make signoff SIGNOFF_FLAGS=--record`` at make's defaults: four steps at a time and four jobs for each sign-off
run. It built the base and the ECO revision of both levels from the committed files (runs ``slice-24``,
``top-16``, ``slice-eco-4`` and ``top-eco-4``), then ran the four sign-off configurations and the project's
checks side by side. Since the second run the top's RTL gates four more register groups (``fdf38b2``), the
top's flow feeds the slices' clock pins apart from the tree (``ffb8017``), and the scan reorder and the memory
clock step were mended (``5fc9c01``, ``68089eb``); run record "Release 1.1: the top's latency, the slices' clock
pins and gated registers". The slice's layouts came out byte for byte those of ``slice-23`` and
``slice-eco-3``, and the top's those of trial ``top-16q``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make layout``: synthesis, both base levels to GDS, slice views, both ECO rounds to GDS
     - built; the top's ECO round read +30.3 ps at 1250 ps, above its margin of 30 ps, and changed nothing
     - 5.3 min
   * - Flat timing, base (1298.7 ps) and ECO (1250 ps), both modes at both corners
     - pass: func setup +27.7 and +16.7 ps, hold +11.4 ps in both
     - 23 s and 24 s
   * - Scan shift through every chain, base and ECO netlists
     - 20 of 20 slice chains and 94 of 94 top chains, in each revision
     - 731 s and 641 s
   * - Four-state reset check: RTL, base netlists, ECO netlists
     - pass
     - 3 s, 179 s, 176 s
   * - ECO counts, equivalence of each ECO netlist with its frozen netlist
     - pass: slice 183 cells touched (0.40%), top none, 0 um moved
     - 7 s, 3 s, 3 s
   * - Target checks, clock reports
     - pass
     - 17 s, 7 s and 9 s
   * - Self-tests of flat timing, scan shift, both reset checks, targets, ECO counts, ECO equivalence and the
       power breakdown
     - each failed its bad input, as it must
     - 3.7 min in all
   * - Sign-off, ``attnpool_slice``
     - SIGNOFF PASS, 28 checks
     - 28 min
   * - Sign-off, ``attnpool_slice_eco``
     - SIGNOFF PASS, 29 checks
     - 27 min
   * - Sign-off, ``attnpool``
     - SIGNOFF PASS, 29 checks
     - 66 min
   * - Sign-off, ``attnpool_eco``
     - SIGNOFF OPEN: 29 checks passed, ``frozen`` open on its ``tool:`` row ("frozen.start is the final layout
       itself")
     - 66 min

``make signoff`` took 99 minutes (5,927 s) and counted 24 of its 25 steps passed; it counts the ECO top's step
as failed, since only SIGNOFF PASS passes there. As in the second run the top met 1250 ps without an edit, so
the ECO revision's layout is the base layout byte for byte; sign-off reads +26.8 ps setup and +13.6 ps hold at
1250 ps on it.

From the same clone with ``--release`` (``SIGNOFF_OUT=build/signoff_release``): ``attnpool_slice`` SIGNOFF PASS
with 29 checks and ``attnpool_slice_eco`` SIGNOFF PASS with 30 (39 and 42 min, run beside the record run's top
sign-offs at three jobs each), and ``attnpool`` SIGNOFF PASS with 30 (65 min). ``attnpool_eco`` was not run with ``--release``: the release bars
allow nothing open, and its frozen item is open. ``make handoff`` from the same clone built every view of both
revisions in 108 s; the abstract LEFs of both levels in both revisions are byte for byte those of the second run.

.. list-table:: Results of the third run (sign-off figures)
   :header-rows: 1

   * - Figure
     - ``attnpool_slice``
     - ``attnpool``
     - ``attnpool_slice_eco``
     - ``attnpool_eco``
   * - Verdict
     - PASS
     - PASS
     - PASS
     - OPEN (frozen, ``tool:`` row)
   * - Power on the workload
     - 20.33 mW
     - 137.19 mW
     - 20.79 mW
     - 139.54 mW
   * - Own standard cells
     - 10.86 mW
     - 9.90 mW
     - 11.28 mW
     - 10.28 mW
   * - Setup, hold
     - +38.8, +11.2 ps
     - +43.9, +13.6 ps
     - +26.2, +11.2 ps
     - +26.8, +13.6 ps
   * - Register skew, mean latency (slow corner)
     - 24.5, 322 ps
     - 57.1, 577 ps
     - 24.5, 322 ps
     - 57.1, 577 ps
   * - Placed cells (synthesized)
     - 45,555 (38,382)
     - 40,106 (21,540)
     - 45,555
     - 40,106
   * - Static IR drop
     - 0.295%
     - 0.561%
     - 0.307%
     - 0.577%

The second release run
----------------------

The second release run started from a fresh clone of commit ``3d4548e`` with an empty build folder, with
``make signoff SIGNOFF_FLAGS=--record`` at make's defaults: four steps at a time and four jobs for each
sign-off run. It built the base and the ECO revision of both levels from the committed files (runs
``slice-23``, ``top-15``, ``slice-eco-3`` and ``top-eco-3``), then ran the four sign-off configurations and
the project's checks side by side. The slice's scripts and RTL are those of the first release run, and the
slice's layouts came out the same as ``slice-22`` and ``slice-eco-2``. The top's flow is that of the run
record "Release 1.1: the top's buffers and clock again". The first release run, of commit ``bdb5245``, is
described after its results.

What ran in the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make layout``: synthesis, both base levels to GDS, slice views, both ECO rounds to GDS
     - built; the top's ECO round found no setup miss at 1250 ps and changed nothing
     - 5.2 min
   * - Flat timing, base (1298.7 ps) and ECO (1250 ps), both modes at both corners
     - pass: func setup +27.7 and +18.6 ps, hold +9.2 ps in both
     - 20 s and 22 s
   * - Scan shift through every chain, base and ECO netlists
     - 20 of 20 slice chains and 94 of 94 top chains, in each revision
     - 691 s and 597 s
   * - Four-state reset check: RTL, base netlists, ECO netlists
     - pass
     - 2 s, 201 s, 176 s
   * - ECO counts, equivalence of each ECO netlist with its frozen netlist
     - pass: slice 183 cells touched (0.40%), top none, 0 um moved
     - 6 s, 2 s, 2 s
   * - Target checks, clock reports
     - pass
     - 15 s, 6 s and 7 s
   * - Self-tests of flat timing, scan shift, both reset checks, targets, ECO counts, ECO equivalence and the
       power breakdown
     - each failed its bad input, as it must
     - 3.6 min in all
   * - Sign-off, ``attnpool_slice``
     - SIGNOFF PASS, 28 checks
     - 26 min
   * - Sign-off, ``attnpool_slice_eco``
     - SIGNOFF PASS, 29 checks
     - 28 min
   * - Sign-off, ``attnpool``
     - SIGNOFF PASS, 29 checks
     - 63 min
   * - Sign-off, ``attnpool_eco``
     - SIGNOFF FAIL: 29 checks passed, ``frozen`` stopped with "frozen.start is the final layout itself"
     - 63 min

``make signoff`` took 96 minutes (5,741 s) and counted 24 of its 25 steps passed. The top's ECO round reads
+41.2 ps of setup at 1250 ps by its own timing, above its margin of 30 ps, so it made no edit, and the ECO
revision's layout is the base layout byte for byte. Sign-off reads +49.2 ps setup and +6.9 ps hold at 1250 ps
on it. Its frozen check compares the revision with its frozen start and stops when the two are the same
layout; the pending list now carries that item as a ``tool:`` row, with the project's ECO counts and ECO
equivalence checks standing in, and the ECO top's run was repeated from the same clone with
``make signoff-top-eco SIGNOFF_FLAGS=--record``: SIGNOFF OPEN, 29 checks passed and ``frozen`` open on that row
(63 min). ``make`` counts the step as failed, since only SIGNOFF PASS passes there.

Three configurations were also run with ``--release`` from the same clone (``SIGNOFF_OUT=build/signoff_release``):
``attnpool_slice`` SIGNOFF PASS with 29 checks (28 min), ``attnpool_slice_eco`` SIGNOFF PASS with 30 (28 min) and
``attnpool`` SIGNOFF PASS with 30 (63 min). ``attnpool_eco`` was not run with ``--release``: the release bars
allow nothing open, and its frozen item is open.

Results of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``attnpool_slice``
     - ``attnpool``
     - ``attnpool_slice_eco``
     - ``attnpool_eco``
   * - Period
     - 1298.7 ps
     - 1298.7 ps
     - 1250 ps
     - 1250 ps
   * - Setup, hold
     - +38.8, +11.2 ps
     - +66.2, +6.9 ps
     - +26.2, +11.2 ps
     - +49.2, +6.9 ps
   * - Register skew, mean latency, slow corner
     - 24.5, 322 ps
     - 68.3, 584 ps
     - 24.5, 322 ps
     - 68.3, 584 ps
   * - Power on the workload (slices included at the top)
     - 20.33 mW
     - 137.63 mW
     - 20.79 mW
     - 140.00 mW
   * - Own standard cells
     - 10.86 mW
     - 10.35 mW
     - 11.28 mW
     - 10.74 mW
   * - Static IR drop
     - 0.295%
     - 0.638%
     - 0.307%
     - 0.659%
   * - Placed cells, synthesized cells
     - 45,555, 38,382
     - 38,078, 21,659
     - 45,555, 38,382
     - 38,078, 21,659

Sign-off's notes that matter: the slice's rtl check leaves 543 of 33,973 compare points to random cycles
(section "RTL against netlist" of the verification plan), the top's is a full proof; the top's mutants
catch 26 of 30 and 20 of 20, with the four survivors that the verification plan explains; DRC runs on a
drawn sample of each level's windows.

.. code-block:: text

   SIGNOFF PASS attnpool_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attnpool_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attnpool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL attnpool_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN attnpool_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

Flow against sign-off at the top: the flow's final report of ``top-15`` reads setup +42.7 ps at the slow
corner and hold +12.5 ps at the fast one, sign-off +66.2 and +6.9 ps. The setup gap is the router's
extraction, which reads more capacitance than sign-off's (run record "Top: clock skew and flow timing against
sign-off"); the hold gap sits on ``cand_tdata`` into ``u_cand_dealer.skid_data``, where the flow keeps one
reference register for the port budgets and sign-off picks one in each corner. The flow's margins of 20 ps
of setup and 12 ps of hold cover both.

The first release run
---------------------

The release run started from a fresh clone of commit ``bdb5245`` with an empty build folder, with
``make signoff SIGNOFF_FLAGS=--record`` at make's defaults: four steps at a time and four jobs for each
sign-off run. It built the base and the ECO revision of both levels from the committed files (runs
``slice-22``, ``top-14``, ``slice-eco-2`` and ``top-eco-2``), then ran the four sign-off configurations and
the project's checks side by side. Two earlier clean-checkout runs of this release stopped on faults that
later commits mend, and are described at the end.

What ran in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make layout``: synthesis, both base levels to GDS, slice views, both ECO rounds to GDS
     - built
     - 4.6 min
   * - Flat timing, base (1298.7 ps) and ECO (1250 ps), both modes at both corners
     - pass: func setup +23.7 and +18.8 ps, hold +9.9 ps in both
     - 19 s each
   * - Scan shift through every chain, base and ECO netlists
     - 20 of 20 slice chains and 94 of 94 top chains, in each revision
     - 627 s and 531 s
   * - Four-state reset check: RTL, base netlists, ECO netlists
     - pass
     - 2 s, 158 s, 167 s
   * - ECO counts, equivalence of each ECO netlist with its frozen netlist
     - pass: slice 183 cells touched (0.40%), top 5 (0.01%), 0 um moved
     - 7 s, 2 s, 2 s
   * - Target checks, clock reports
     - pass
     - 16 s, 8 s and 7 s
   * - Self-tests of flat timing, scan shift, both reset checks, targets, ECO counts, ECO equivalence and the
       power breakdown
     - each failed its bad input, as it must
     - 3.2 min in all
   * - Sign-off, ``attnpool_slice``
     - SIGNOFF PASS, 28 checks
     - 24 min
   * - Sign-off, ``attnpool_slice_eco``
     - SIGNOFF PASS, 29 checks
     - 25 min
   * - Sign-off, ``attnpool``
     - SIGNOFF PASS, 29 checks
     - 60 min
   * - Sign-off, ``attnpool_eco``
     - killed by the kernel for memory after 6 min, then SIGNOFF PASS, 30 checks, 60 min, when run again from the same clone
     -

``make signoff`` took 88 minutes and counted 24 of its 25 steps passed. The ECO top's run was killed
because two release runs of the slices were started beside make's four steps from outside, and four
sign-off runs at once, two of them tops, took the machine's 47 GB. Within ``make signoff`` alone at most two
tops run at once. The ECO top's record run was then repeated from the same clone with
``make signoff-top-eco SIGNOFF_FLAGS=--record``, with nothing beside it but the release runs of the base top.

Each configuration was also run with ``--release`` from the same clone (``SIGNOFF_OUT=build/signoff_release``):
``attnpool_slice`` SIGNOFF PASS with 29 checks, ``attnpool_slice_eco`` SIGNOFF PASS with 30, ``attnpool`` SIGNOFF PASS with 30 (60 min) and ``attnpool_eco`` SIGNOFF PASS with 31 (63 min).

Results of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``attnpool_slice``
     - ``attnpool``
     - ``attnpool_slice_eco``
     - ``attnpool_eco``
   * - Period
     - 1298.7 ps
     - 1298.7 ps
     - 1250 ps
     - 1250 ps
   * - Setup, hold
     - +38.8, +11.2 ps
     - +53.4, +11.2 ps
     - +26.2, +11.2 ps
     - +43.5, +11.2 ps
   * - Register skew, mean latency, slow corner
     - 24.5, 322 ps
     - 83.4, 591 ps
     - 24.5, 322 ps
     - 83.4, 591 ps
   * - Power on the workload (slices included at the top)
     - 20.33 mW
     - 138.05 mW
     - 20.79 mW
     - 140.43 mW
   * - Own standard cells
     - 10.86 mW
     - 10.77 mW
     - 11.28 mW
     - 11.17 mW
   * - Static IR drop
     - 0.295%
     - 0.647%
     - 0.307%
     - 0.669%
   * - Placed cells, synthesized cells
     - 45,555, 38,382
     - 43,575, 21,659
     - 45,555, 38,382
     - 43,575, 21,659

Sign-off's notes that matter: the slice's rtl check leaves 543 of 33,973 compare points to random cycles
(section "RTL against netlist" of the verification plan), the top's is a full proof; the top's mutants
catch 26 of 30 and 20 of 20, with one new survivor explained in the verification plan; DRC runs on 51 of the
slice's 252 windows and 378 of the top's 1,890.

.. code-block:: text

   SIGNOFF PASS attnpool_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attnpool_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attnpool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Earlier runs of this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean-checkout run of ``bc262c7`` failed the slice's slew check at three memory clock gates, whose taps
were the clock port's own net (0.66 ns against 0.32 ns), its scan shift check on the larger clock gate cells,
which had no simulation model, and its ECO count on a cell both resized and moved. It was stopped after the
slice runs, whose other 27 checks passed. Commits ``aa55b2f``, ``975b904`` and ``cf37fed`` mend the three.
The run of ``cf37fed`` failed flat timing at 1298.7 ps by 10.5 ps on ``res_tready`` into the result output's
clock gate, and lost its slice runs to a full disk; commit ``bdb5245`` gives the top's repair 20 ps of setup
margin.
