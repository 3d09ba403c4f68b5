Release 1.3: sign-off of the four revisions from a clean checkout
=================================================================

Release 1.3 was signed off from a clean clone of commit ``7775dc4`` with an empty build folder, with
``make signoff SIGNOFF_FLAGS=--record`` at make's defaults (four steps side by side, four threads a sign-off
run). The run had two aims: sign-off of the new 770 MHz revision with the status fix, ``attnpool_fix770``, and a
record of every configuration's figures written by the sign-off command's own record runs.

The run
-------

``make layout`` rebuilt every layout in 8 minutes: both base levels with their spare cells, the ECO rounds, the
fix's round on the base top and on the ECO top, and the synthesis of the fixed RTL. Every final DEF equals,
byte for byte, the one that the working tree built from the same flow that morning. The slice, its ECO
revision, the base top, the ECO top and the 800 MHz fixed top are those of release 1.2 (runs slice-25,
slice-eco-5, top-17, top-eco-5 and fix-1): their record rows came out equal to release 1.2's, except for the two
tops, whose old rows were release 1.1's. The fix's round on the base top is run fix770-1 (run record "770 MHz
revision: the status fix on metal layers").

``make signoff SIGNOFF_FLAGS=--record`` ran from 04:18 to 06:56, 158 minutes in all, and 36 of its 37 steps
passed::

   failed steps: signoff-top-eco
   36 passed, 1 failed

The failed step is the ECO top's run, which gives SIGNOFF OPEN on its frozen check alone, the ``tool:`` row in
``signoff/pending``. make counts only SIGNOFF PASS. The top runs went two at a time, each fixed revision's
after the top that it was made from, and no run was stopped for memory.

Verdicts
--------

Every run is in ``runs/signoff_runs.csv``, and the figures that the record runs wrote are in
``runs/signoff.csv``, committed as the command wrote them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``attnpool_slice``
     - SIGNOFF PASS, 28 checks
     - 31 minutes
   * - ``attnpool_slice_eco``
     - SIGNOFF PASS, 29 checks
     - 31 minutes
   * - ``attnpool``
     - SIGNOFF PASS, 29 checks
     - 63 minutes
   * - ``attnpool_eco``
     - SIGNOFF OPEN, 29 checks passed, frozen open on its ``tool:`` row ("frozen.start is the final layout
       itself")
     - 63 minutes
   * - ``attnpool_fix770``
     - SIGNOFF PASS, 30 checks
     - 56 minutes
   * - ``attnpool_fix``
     - SIGNOFF PASS, 30 checks
     - 56 minutes

No ``--release`` run was made in this release.

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, base / ECO
     - Top, base / ECO / fixed 770 MHz / fixed 800 MHz
   * - Setup slack
     - +56.6 / +25.9 ps
     - +59.8 / +42.8 / +62.1 / +45.0 ps
   * - Hold slack
     - +10.8 / +10.8 ps
     - +10.9 / +10.9 / +11.0 / +11.0 ps
   * - Register skew, latency (slow corner)
     - 21.4 ps, 325.1 ps
     - 67.7 ps, 548.6 ps in all four
   * - Power on the workload
     - 20.18 / 20.63 mW
     - 136.643 / 138.961 / 136.647 / 138.965 mW (block)
   * - Static IR drop
     - 0.326% / 0.338%
     - 0.547% / 0.562% / 0.547% / 0.562%
   * - Coverage, mutants (all, control)
     - 100%, 28/30, 18/20
     - 100%, 26/30, 20/20 (timing revisions); 26/30, 19/20 (fixed)

Each fixed revision draws 0.004 mW more than its timing revision, because three spare flops now take the core
and fabric clocks, and its mean clock arrival is 0.007 ps later for the same reason. Every other figure of the
fixed revisions is equal to or better than its timing revision's.

The project's checks
--------------------

Every project check of the four revisions passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - Fixed 770 MHz
     - Fixed 800 MHz
   * - Flat timing, functional setup / hold
     - +46.5 / +11.1 ps
     - +20.1 / +11.1 ps
     - +46.5 / +11.1 ps
     - +20.1 / +11.1 ps
   * - Scan shift, chains of the top and the slice
     - 94 and 20 pass
     - 94 and 20 pass
     - 94 and 20 pass
     - 94 and 20 pass
   * - Four-state reset, runs of both levels (the top alone for the fixed revisions)
     - RTL 9 of 9, netlists 9 of 9
     - netlists 9 of 9
     - netlist 5 of 5
     - RTL 5 of 5, netlist 5 of 5
   * - ECO counts, touched instances
     - base against itself
     - slice 82 (0.18%), top 0
     - 0 against the base top
     - 0 against the ECO top
   * - ECO equivalence
     -
     - slice and top proved
     -
     -

The defect check (``make defect-cases``, 122 s) found each of the four defect runs failing on release 1.1's RTL
and passing on the fixed RTL, and its self-test failed it, as it must, with the fixed RTL on both sides. The
target check, both clock reports and the self-tests of flat timing, scan shift, both reset checks, targets, ECO
counts, ECO equivalence and the power breakdown passed.

Hand-off
--------

``make handoff`` then built the views of the four revisions in the same clone in 2.7 minutes. The abstract LEF
of each level is byte for byte the same in all four.

Not run
-------

No ``--release`` run, no power breakdown of the fixed revisions, and no run of the two new defect runs in the
four-state simulator.
