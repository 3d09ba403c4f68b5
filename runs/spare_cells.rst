Spare cells in the base of both levels
======================================

Both levels now carry clusters of spare cells in their base layout, so that a late functional fix can be made
with metal alone. This record gives the plan and its reasons, the layouts that carry it (runs ``slice-25``,
``top-17``, ``slice-eco-5`` and ``top-eco-5``, commit ``4d6acf5`` builds all four), their figures against
release 1.1 (runs ``slice-24``, ``top-16``, ``slice-eco-4`` and ``top-eco-4``) and the top trials that led to
the adopted placement.

Plan
----

A cluster holds the cells that a late fix most often needs: two-input gates of both polarities, inverters, a
complex gate, an exclusive-or, flops and a buffer, all RVT and all present in the kit's library as named.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Role
     - Cell
     - Inputs as placed, and why
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - The cluster's own ties, driving ``spare_N_one`` (6 pins) and ``spare_N_zero`` (15 pins)
   * - ``nand2``, ``and2``
     - ``NAND2x1``, ``AND2x2``
     - Both at 1, so that moving one pin makes an inverter or a buffer of it
   * - ``nor2``, ``or2``, ``xor2``
     - ``NOR2x1``, ``OR2x2``, ``XOR2x1``
     - Both at 0, for the same reason
   * - ``aoi22``
     - ``AOI22x1``
     - ``A1`` and ``B1`` at 0, ``A2`` and ``B2`` at 1: one moved pin gives an inverter, two a NAND2 or a NOR2
   * - ``inv0``, ``inv1``, ``buf``
     - ``INVx2``, ``BUFx2``
     - At 0
   * - ``dff0``, ``dff1``
     - ``DFFHQNx1``
     - ``D`` and ``CLK`` at 0, so that the flops hold a known state and stay off every clock net

The instances are named ``spare_N_ROLE`` and every output is left open. The lower row holds ``tiehi``,
``nand2``, ``and2``, ``aoi22``, ``inv0`` and ``dff0`` (2.65 um), the upper row ``tielo``, ``nor2``, ``or2``,
``xor2``, ``inv1``, ``buf`` and ``dff1`` (3.02 um), each row abutting. A cluster is 1.53 um2.

``flow/spare_cells.tcl`` places the clusters in the floorplan step, after the supply grid and the taps
(``POST_PDN_TCL``, through ``flow/attnpool_slice/after_grid.tcl`` and ``flow/attnpool/after_grid.tcl``, which
first run the levels' own grid scripts). Grid points are spread evenly over the core at about
``SPARE_PITCH`` (30 um in the slice, 40 um at the top). Each takes the nearest place within half a step where
both rows are free on legal sites: not over a macro, its halo, a placement blockage or a tap, and at least
``SPARE_EDGE_MARGIN`` (5 um) from every edge that carries pins, the die's and the macros' own (the slices'
north and south edges, the memories' pin sides). ``SPARE_EXTRA`` adds points: at the top three, 20 um apart
in the strip under the east end of the memory row, where the register block's event counts stood in
release 1.1's layout and in most trials (in ``top-17d`` some stood 40 um further north). The cells are ``FIRM`` (the DEF says ``FIXED``), so global and detailed
placement work around them, and the cells and their tie nets are dont-touch, so that repair, tie fan-out
repair, buffer removal, the clock tree, the ECO rounds and fill leave them alone. The outline is sized before
them, from the synthesized netlist, and did not change.

The scan scripts leave the clusters alone: the flop swap runs before the grid, so the spare flops stay
``DFFHQNx1``, and the stitch takes only scan flops on a clock, which the spare flops, clocked by a tie, are
not. Two scripts needed a change. The scan reorder after the tree removed every buffer whose output drove
nothing, which would have taken each cluster's ``buf``; it now keeps held cells. The floorplan check counted
the spare flops as flops without scan; it now leaves them out of the scan coverage (and says how many) and
checks each cluster: all thirteen cells, fixed, every input on its own tie nets, every output open, one or two
abutting rows, and the edge margin. Its self-test case gained a cluster without its buffer, with a flop driving
a net and 1 um from the die's edge, and the check fails it for each. The cell table lists spare cells as a row
of their own, below the placed cells and not counted with them, and the power breakdown gives them a group of
their own ahead of the cell rules, so that their flops count with them; its self-test case holds a spare flop
and a tie cell.

Count, area and reach
---------------------

.. list-table:: Spare cells of runs slice-25 and top-17
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slice
     - Top
     - Source
   * - Grid
     - 27.8 x 28.8 um
     - 41.1 x 42.4 um
     - floorplan log
   * - Clusters, cells
     - 20, 260
     - 75, 975
     - floorplan log
   * - Area
     - 30.6 um2
     - 114.8 um2
     - floorplan log
   * - Share of the level's standard-cell area
     - 0.39% of 7,786 um2
     - 1.97% of 5,820 um2
     - sign-off, ``cell_area_um2``
   * - Leakage
     - 35 nW, 0.14% of the standard cells' 25.4 uW
     - 133 nW, 1.57% of the standard cells' 8.5 uW
     - sign-off's power run (typical corner), ``power/instances.tsv``
   * - Farthest register from a cluster's centre
     - 19.8 um
     - 33.7 um
     - ``spare reach`` line of the final stage report
   * - 99% of the registers within
     - 18.5 um
     - 26.2 um
     - the same

With the macros' leakage both levels' spare cells are under 0.01% of their level's leakage. At the top the
farthest registers are history buffer registers in the memories' pin channels, which the clusters keep out
of. The top's register slave has its 56 event-count registers (``done_count``, ``core_done_count``,
``nan_count``, ``order_count``, ``overflow_count``, ``partial_count``) within 8.9 um of a cluster's centre:
32 nearest ``spare_73`` (lower left corner at 488.484, 7.830 um), 23 nearest ``spare_72`` (468.504, 7.830 um)
and one nearest ``spare_11`` (465.264, 21.870 um). ``spare_74`` (508.464, 7.830 um) stands beside them.

In the slice every register lies within 20 um of a cluster, and no cluster stands within 5 um of the die's
edges (the floorplan check's ``spares/edges``). The slice's utilization as the specification defines it is
55.1% at placement (``make check-floorplan``), 54.9% without the clusters, against the planned 53% +- 3%.

Figures against release 1.1
---------------------------

.. list-table:: Sign-off figures (ps, mW); release 1.1 from the runs named above
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - Release 1.1
     - With spares
     - Run
   * - Slice setup, hold
     - +38.8, +11.2
     - +56.6, +10.8
     - ``slice-25``
   * - Slice power
     - 20.33
     - 20.18
     - ``slice-25``
   * - Slice ECO setup, hold at 1250 ps
     - +26.2, +11.2
     - +25.9, +10.8
     - ``slice-eco-5``
   * - Slice ECO power
     - 20.79
     - 20.63
     - ``slice-eco-5``
   * - Top setup, hold
     - +43.9, +13.6
     - +59.8, +10.9
     - ``top-17``
   * - Top register skew, mean latency
     - 57.1, 577
     - 67.7, 548.6
     - ``top-17``
   * - Block power, base
     - 137.19
     - 136.64
     - ``top-17``
   * - Top ECO setup, hold at 1250 ps
     - +26.8, +13.6
     - +42.8, +10.9
     - ``top-eco-5``
   * - Block power, ECO
     - 139.54
     - 138.96
     - ``top-eco-5``

Flat timing of both levels together (``make flat-timing flat-timing-eco``) passes at every mode and corner.
In functional mode the worst setup is +46.5 ps at 1298.7 ps and +20.1 ps at 1250 ps (release 1.1: +27.7 and
+16.7), and the worst hold +11.1 ps at the fast corner (11.4).

The slice's placement met its clock by +24.9 ps with ideal clocks. The top's placement (``top-17``) had a worst
slack of -1.2 ps (TNS -2.3 ps) with ideal clocks, against -121.2 ps (TNS -232.1 ps) for release 1.1's own
placement read by the same report, and its first global route left 286 tracks over the derated capacity
(release 1.1: 290). Both levels routed with no violation.

The ECO
-------

Round 1 of the slice swapped the threshold voltage of 82 cells (release 1.1: 183) and took the slice from
-2.2 ps to +20.1 ps at 1250 ps in the flow's timing; 0.18% of its 45,608 instances are touched, nothing moved,
and its SLVT share is 4.61%. The top met 1250 ps by +50.7 ps in the round's own timing with the ECO slice's
views, so its round changed nothing, as in ``top-eco-3`` and ``top-eco-4``; its SLVT share is 0.83%. Both ECO
netlists were proved equal to their base (``make slice-eco-equivalence top-eco-equivalence``). No spare cell
was touched by either round.

Top trials
----------

The top's placement moves with any change to its floorplan or netlist, and its clock tree with it. The slice
with spares gives the top a timing view that differs in a few table values, so the top was synthesized again
and came out three cells smaller (21,537 cells). The first two full top layouts with spares met timing in the
flow, but their trees reached the latest sink 94 and 27 ps later than release 1.1's, and the second read
596.8 ps of mean latency at sign-off, over release 1.0's 595 ps. The paths showed why: every register's clock
arrived about 20 ps later than in release 1.1, a delay that comes from the first two levels of the tree, whose
root buffer stood 28 um from the clock port in a gap of the memory row, with one more level on the way to the
gated branches. The
spares themselves were not the cause. The tree built again on the same placement with the spares taken out
was longer still, no clock buffer was moved by legalization, and no spare is a clock sink. A placement of the
same netlist without spares gave a tree as long as release 1.1's (``top-17a``), and one of release 1.1's
netlist with spares a tree 33 ps shorter (``top-17b``).

What changed between the trials and the adopted layout is the keep-out at pin edges: the first layouts kept
clusters clear of the slices' halos only, so a row of them stood 2.7 um above the slices' north pin edges in
the north strip, and two stood in memory pin channels' mouths. The specification wants none within a few um of
a pin edge. With the margin applied to every pin edge, 13 of the top's 75 clusters moved and the slice's
stayed where they were: the rebuilt slice's final DEF, netlist, parasitics and views are byte for byte those of
its first build, and its sign-off was run again on the rebuilt GDS with the same figures. The top's tree came
out at 530 to 576 ps in the builder's own report. The keep-out corrects the floorplan rule; it is no cure for
the tree. The adopted tree is short by the same scatter that made the trials' long, and a later change to the
top's floorplan or netlist can move its latency by 30 ps either way.

.. list-table:: Top trials (ps; placement with ideal clocks; the tree builder's latency range at the tree step)
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Run
     - Floorplan and netlist
     - Placement WNS
     - Tree latency
     - Sign-off
   * - ``top-17a``
     - resynthesized netlist, no spares
     - +2.7
     - 571.8 to 605.4
     - not run
   * - ``top-17b``
     - release 1.1 netlist, spares as in ``top-17d``
     - +96.5
     - 506.8 to 571.9
     - not run
   * - ``top-17c``
     - resynthesized netlist, spares clear of halos only, one extra cluster
     - -485.3
     - 631.9 to 698.8
     - not run; flow setup +46.7, hold +14.9
   * - ``top-17d``
     - as ``top-17c`` with the three extra clusters
     - -95.1
     - 570.7 to 631.5
     - setup +46.2, hold +9.8, skew 70.4, latency 596.8 (timing, equivalence, placement and power only)
   * - ``top-17``
     - as ``top-17d`` with the pin-edge keep-out: adopted
     - -1.2
     - 530.4 to 575.8
     - see above

The placement of ``top-17c`` missed by 485 ps on one net from the history loader at the west end to the event
counters at the east end, which repair had buffered by way of the north strip; the tree step's repair mended
it. Release 1.1's own placement (``top-16``) missed by 121 ps. The trials ran in scratch build folders with the
flow of the commit named above, but for the keep-out and the extra clusters as the table says.

Sign-off
--------

The early runs (``signoff run signoff/attnpool_slice.toml --early`` on the placed slice DEF and
``signoff run signoff/attnpool.toml --early`` on the placed top DEF of ``top-17c``) passed lock, placement
(taps), sdc, constrained and exceptions at both levels, so the unclocked spare flops leave no endpoint
unconstrained and no check flags the tie nets.

The whole runs on the final layouts (``signoff run signoff/NAME.toml -j 4 --out build/signoff/NAME``, the
top's at ``-j 6``):

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Configuration
     - Verdict
     - Items
   * - ``attnpool_slice`` (``slice-25``)
     - SIGNOFF PASS
     - 29 checks passed, among them equiv, rtl, structure, placement, lvs, drc, electrical, slack and power.
       The first run, on the slice's first build, passed the same way.
   * - ``attnpool_slice_eco`` (``slice-eco-5``)
     - SIGNOFF PASS
     - 30 checks passed; the frozen table found 82 cells resized and nothing else changed
   * - ``attnpool`` (``top-17``)
     - SIGNOFF FAIL
     - 29 checks passed, levels among them on the slice's run; record failed on the wire length alone
       (1.0661e6 um against 1.1106e6 recorded, 4% shorter). The record was renewed for both top
       configurations by ``--record --only routing``.
   * - ``attnpool_eco`` (``top-eco-5``)
     - no whole run; every part passed but frozen (on its pending row)
     - The whole run was started seven times. The kernel's out-of-memory killer stopped two while other
       top runs filled the machine, a SIGTERM from outside stopped four, and we stopped one when the machine
       had 1 GB left. Runs by part (``--only``) then passed every check but coverage and mutants, which read
       the RTL alone: lock, size, structure, design, placement, equiv and crossings
       (``build/signoff_topeco_part1``), the timing group, power and levels (``build/signoff/attnpool_eco``),
       grid and macros (``build/signoff_topeco_part3a``), routing, lvs, ir, drc and record
       (``build/signoff_topeco_part3``), and rtl, gatesim, bench and goals (``build/signoff_topeco_part4``).
       Frozen stopped on its pending row. A part that started routing was stopped by SIGTERM three more
       times before one ran through.

Sign-off accepted the spares without an entry: equivalence and the RTL check compare the final netlist's
registers with the synthesized ones and pass with the forty (slice) and 150 (top) spare flops present,
structure finds no constant output or unread input beyond those already listed, and electrical, slack,
constrained and clocks find nothing on the tie nets or the unclocked flops.

The project's own checks on the final layouts all pass: ``make check-floorplan`` (20 items; the same script
on the top's placed DEF, by hand, passes 19), ``make
scan-shift`` (20 slice and 94 top chains), ``make fourstate-reset-netlists`` (9 runs), ``make eco-counts``,
``make slice-eco-equivalence top-eco-equivalence``, ``make flat-timing flat-timing-eco``, ``make cell-table``
and ``make power-breakdown``, and the self-tests of the floorplan check and the power breakdown.

What was not checked
--------------------

No metal-only fix has been made with the clusters, so whether a fix finds enough free tracks around its
cluster is untested. The distance figures count from a cluster's centre to a register's centre and say
nothing of the wire that a fix would take. Leakage was read at sign-off's typical corner only. The top trials
``top-17a`` and ``top-17b`` ran to the tree step and no further.

The top's whole run was not repeated after its record was renewed, so its verdict stands at FAIL on the
record alone. The ECO top has no whole run, so no verdict; its parts together judged every check but coverage
and mutants, which the base top's whole run passed on the same RTL. The early run of the top judged the placed DEF
of ``top-17c``, not that of ``top-17``; the whole run of ``top-17`` passed the same checks.

The clean-checkout run of ``c56f9b8`` later judged both tops whole on the same layouts: ``attnpool`` gave
SIGNOFF PASS with ``--release`` (30 checks) and ``attnpool_eco`` SIGNOFF OPEN with 30 checks passed and frozen
open on its pending row (run record "Release 1.2: sign-off of the three revisions from a clean checkout").
