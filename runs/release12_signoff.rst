Release 1.2: sign-off of the three revisions from a clean checkout
==================================================================

Release 1.2 was signed off from a clean clone of commit ``c56f9b8`` with an empty build folder, with
``make signoff SIGNOFF_FLAGS=--record`` at make's defaults (four steps side by side, four threads a sign-off
run), and ``--release`` runs from the same clone afterwards. The layouts are runs slice-25, top-17,
slice-eco-5, top-eco-5 and fix-1. They came out byte for byte equal to the layouts that the working tree built
from the same commit's flow.

The run
-------

``make layout`` rebuilt every layout in 8 minutes: both levels at 770 MHz with their spare cells, the ECO
rounds, the fix's round on the ECO top and the synthesis of the fixed RTL. The slice's ECO round swapped the
threshold voltage of 82 slice cells. The top's ECO round found +50.7 ps of setup at 1250 ps by its own timing,
above its 30 ps margin, and made no edit, so the ECO top is the base top. The fix's round rewired seven spare
cells and 31 gate pins (run record "800 MHz revision: the status fix on metal layers").

``make signoff SIGNOFF_FLAGS=--record`` ran from 16:08 to 18:00, 112 minutes in all, and 28 of its 30 steps
passed::

   failed steps: signoff-top signoff-top-eco
   28 passed, 2 failed

Both failures are the machine's, not the design's. Four steps run side by side, and once the two slices'
runs had passed, the three top runs started together. Each top run grows to 11 to 14 GB, and with the
benches and the checks beside them the machine's 47 GB ran out. The kernel's out-of-memory killer stopped the
ECO top's run after 268 s and the base top's after 740 s::

   Out of memory: Killed process ... (python3) ... anon-rss:10823412kB
   Out of memory: Killed process ... (python3) ... anon-rss:14067188kB

Scratch sign-off runs of the same layouts outside the clone shared the machine at that time and were stopped
as well. The fix's run, the third top, went on and passed. We then ran what was missing in the same clone,
never more than two top runs at once: the base top with ``--release`` (which judges every check that the
record run judges, and more), and the ECO top's own run without flags. Since the clone's record of the top
figures was release 1.1's, its wire length rows for both tops were set to the figure that a ``--record`` run
of the same layout (run top-17, working tree) had written, 1.06612e6 um, before those runs; the record check
compares it. Commit ``16f2b32`` makes the fix's run wait for the ECO top's in ``make signoff``, so that no more
than two top runs share the machine.

The slices' ECO record run was started a second time by mistake while the first result stood, which emptied
its folder, and it was run once more to the end (SIGNOFF PASS, 29 checks) before the ECO top's and the fix's
level checks read it.

The ECO equivalence self-test failed in a first clean run of ``fc02ad4``, because its bad case changed the first
XOR of the top's netlist, which was now a spare with an open output. ``c56f9b8`` picks an XOR that is no spare,
and the run of ``c56f9b8`` passed it.

Verdicts
--------

Every run and its verdict, with its time, is in ``runs/signoff_runs.csv``; the figures of the record runs are
in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Own run
     - ``--release``
   * - ``attnpool_slice``
     - SIGNOFF PASS, 28 checks, 28 minutes
     - SIGNOFF PASS, 29 checks
   * - ``attnpool_slice_eco``
     - SIGNOFF PASS, 29 checks, 28 minutes
     - SIGNOFF PASS, 30 checks
   * - ``attnpool``
     - stopped by the out-of-memory killer
     - SIGNOFF PASS, 30 checks, 74 minutes
   * - ``attnpool_eco``
     - SIGNOFF OPEN, 30 checks passed, frozen open on its ``tool:`` row, 62 minutes
     - not run, since the release bars allow nothing open
   * - ``attnpool_fix``
     - SIGNOFF PASS, 30 checks, 78 minutes
     - SIGNOFF PASS, 31 checks, 63 minutes

Sign-off's figures, from the release runs and the ECO top's own run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, base / ECO
     - Top, base / ECO / fixed
   * - Setup slack
     - +56.6 / +25.9 ps
     - +59.8 / +42.8 / +45.0 ps
   * - Hold slack
     - +10.8 / +10.8 ps
     - +10.9 / +10.9 / +11.0 ps
   * - Register skew, latency (slow corner)
     - 21.4 ps, 325.1 ps
     - 67.7 ps, 548.6 ps
   * - Power on the workload
     - 20.18 / 20.63 mW
     - 136.64 / 138.96 / 138.97 mW (block)
   * - Static IR drop
     - 0.326% / 0.338%
     - 0.547% / 0.562% / 0.562%
   * - Coverage, mutants (all, control)
     - 100%, 28/30, 18/20
     - 100%, 26/30, 20/20 (base); 26/30, 19/20 (fixed)

Every figure keeps what release 1.1 reached, within the bars of this release: no negative slack, hold of at
least +5 ps, a top skew of at most 80 ps, a latency under release 1.0's 595 ps, and power at most 3% above
release 1.1's on each level.

The project's checks
--------------------

Every project check of the three revisions passed in the run of ``make signoff``, 25 steps in all:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - Fixed
   * - Flat timing, functional setup / hold
     - +46.5 / +11.1 ps
     - +20.1 / +11.1 ps
     - +20.1 / +11.1 ps
   * - Scan shift, chains of the top and the slice
     - 94 pass
     - 94 pass
     - 94 pass
   * - Four-state reset, runs of both levels (the top alone for the fixed revision)
     - RTL 9 of 9, netlists 9 of 9
     - netlists 9 of 9
     - RTL 5 of 5, netlist 5 of 5
   * - ECO counts, touched instances
     - base against itself
     - slice 82 (0.18%), top 0
     - 0 against the ECO top
   * - ECO equivalence
     -
     - slice and top proved
     -

The targets check, the clock reports of both levels and the self-tests of flat timing, scan shift, the
four-state checks, the targets, the ECO counts, the ECO equivalence and the power breakdown passed too.
``make handoff`` built the views of the three revisions in 2.5 minutes. The abstract LEFs of the three
revisions are equal at each level, and the slice's is byte for byte release 1.1's.

What failed, and what was not run
---------------------------------

- The base and ECO tops' own runs in ``make signoff`` were stopped by the machine, as described above, and
  were run again in the same clone.
- ``attnpool_eco`` stays open on its frozen check, a ``tool:`` row in ``signoff/pending``: its layout is its frozen
  start, because the top met 1250 ps without an edit. The ECO counts and the ECO equivalence check stand in,
  and both passed. It had no ``--release`` run.
- The top's placed cells stay above their target (1.73 times synthesis, target 1.5), a row in
  ``signoff/pending``.
- The top's abstract LEF was not compared with release 1.1's, whose build is no longer on the machine.
