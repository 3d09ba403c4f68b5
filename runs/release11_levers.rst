Release 1.1: power, buffers and the top's clock tree
====================================================

Release 1.0 signed off both revisions, but its power breakdown (run record "Release 1.0: power by group of
cells") showed 58.9 mW of the top's 204.6 mW on memory clock pins in cycles without an access, and 6.5 mW on
registers that load seldom. The top's tree had 194 ps of register skew, and the top placed 1.93 times its
synthesized cells. This record follows each lever of release 1.1 from the same netlist and floorplan, judged
on the flow's final report of a routed trial. Trials ran in scratch build folders; the release's own figures
come from the clean-checkout run at the end.

Memory clocks gated by their selects
------------------------------------

Each memory wrapper now gates its macro's clock with the memory's select (commit ``3876c07``), so the clock
pin sees an edge only in cycles with an access: 22% for the query memories, 0.7% for the result memories and
11% for the history memories in the workload. The locked bench and coverage passed at both levels. In the
layout the gate takes the place of the memory's clock buffer, beside its clock pin. A power-only sign-off run
of the first slice trial read 21.95 mW against 29.43 mW, with the memories at 9.47 mW against 16.91 mW.

The gate's own delay made the memory clocks late at the fast corner, where hold is timed, because the aim had
been set at the slow corner. The slice's hold buffers on memory inputs doubled. The aim moved to the fast
corner, 50 ps ahead of the leaf's registers. The first clean-checkout run (``bc262c7``) then failed the slice's
slew limit at three gates, whose taps were the clock port's own net:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst u_result_buffer.g_memory[1].u_memory.u_clock_gate.u_cell/CLK
        0.6608 ns (at most 0.32)

The port's net is no longer a tap, and each gate is fed from a ``BUFx12f`` beside its tap's driver, which
drives the long wire (``MEMORY_CLOCK_FEED``, both levels). Gates are ``ICGx4`` or larger, because an
``ICGx1`` beside a history memory gave 433 ps of slew at its clock pin.

Port buffers
------------

The router took ``HB1xp67``, the kit's smallest buffer, as port buffer, and resizing turned the rest into it
as well (451 of the slice's 522). Ports are now buffered with ``BUFx2``, sized by fanout after global
placement (``flow/port_buffers.tcl``) and held against resizing. The slice's port buffers are 512 ``BUFx2``
cells. The ECO rounds may swap a port buffer's threshold voltage.

Slice hold buffers
------------------

At the fast corner the top's data reach every slice input at least 33 ps after the slice's mean register
clock (read on the top's layout of the first trial), while the slice's inputs counted hold from zero. Their
minimum delay now counts from 24 ps, and the slice's port entries allow it. Flat timing of both levels checks
the crossing itself.

.. list-table:: Slice trials, flow's final report
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Setup (ps)
     - Hold, fast (ps)
   * - Release 1.0 (``slice-21``)
     - 2,235
     - +47.6
     - +10.7
   * - Memory clocks gated, aimed at the slow corner, port buffers held
     - 2,927
     - +27.6
     - +4.0
   * - Aimed at the fast corner, 50 ps ahead
     - 2,366
     - +40.9
     - +9.9
   * - Input hold budget of 24 ps
     - 1,839
     - +50.2
     - +10.2
   * - Pipeline registers gated (below)
     - 2,553
     -
     -
   * - No tap on the port's net, gates fed from beside their taps
     - 1,523
     - +27.7
     - +11.4

An input budget of 30 ps gave 2,298 in the register-gated trial and was not taken, because the top's
arrivals leave only 33 ps. The feeds did more than expected: without long stubs on the slice's trunk nets the
leaves beside the result memories came 35 to 48 ps earlier at the fast corner, and the hold buffers fell
with them.

Registers that load seldom
--------------------------

The pipeline stages of ``dot_product``, ``online_softmax`` and ``value_lanes`` loaded new data on every edge,
while the key and value streams are valid in 44% of cycles. Their data registers now sit behind one clock
gate per stage, enabled by the stage's input valid: 3,272 registers per slice, and 787 of the sweep
controller's at the top (commit ``2ddbe60``). The locked bench, coverage (100% lines and branches), mutants
(slice 28 of 30 and 18 of 20, top 26 of 30 and 20 of 20) and the four-state reset check passed. In the
first clean-checkout run (``bc262c7``) the gates had raised the slice's mean clock latency at sign-off from
428 to 523 ps at the slow corner, since each gated register sits behind a gate and its subtree and the tree
delays the free branches to match. With the memory feeds in the slice it came down to 322 ps in the release
run.

The top's tree
--------------

The cause of release 1.0's 194 ps of skew is in the run record "Top: clock skew and flow timing against
sign-off": memory clock buffers hung on weak trunk nets, which made 145 registers late, and gated branches
that came early. The memory feeds remove the first. The tree builder spends skew on timing unless it is
bounded, and a bound of 40 ps (``tools/tools.mk``) removes the second. Skew and latency below are the
flow's estimate at the slow corner, the mean of each register's early and late arrival, as sign-off counts it.

.. list-table:: Top trials, flow's final report
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Hold, fast (ps)
     - Skew (ps)
     - Latency (ps)
   * - Release 1.0 (``top-13``, sign-off)
     - 8,521
     - +1.9
     - 194
     - 595
   * - Memory gates and port buffers, slice with budget
     - 12,083
     - +9.1
     -
     -
   * - Feeds and 40 ps bound, 1.0 RTL
     - 9,567
     - +7.0
     - 58
     - 698
   * - Feeds and 40 ps bound, gated pipelines
     - 10,691
     - +11.2
     - 49
     - 698
   * - Feeds, no bound
     - 11,498
     - +4.9
     - 64
     - 664
   * - Feeds, 100 ps bound
     - 12,424
     - +7.6
     - 83
     - 682
   * - Feeds and 40 ps bound, gates of ICGx4 or larger, slew repair after hold
     - 8,627
     - +11.3
     -
     -

The top's latency follows the slices' insertion delay, since its registers are balanced to the slices'
flops. It was 664 to 698 ps in these trials, whose slices had the longer trees, and 591 ps at sign-off in
the release run, whose slices have the feeds. Hold margin at the top is 15 ps, since the
router's extraction reads hold up to 9 ps above sign-off's. The flow's repair also keeps 20 ps of setup:
the result output's clock gate sits about 200 ps ahead of the register mean, and flat timing of the run of
``cf37fed`` failed on ``res_tready`` into that gate by 10.5 ps where the flow read +3.6 ps.

Slew after hold repair
----------------------

The stock flow repairs slew and capacitance at global route before hold. A hold delay cell that drives a long
wire into a memory pin then broke the slew limit (``hold10446``, 328 ps against 320). A last slew repair after
global route (``flow/repair_after_hold.tcl``) resized 47 cells and added 16 buffers in the slice, and the
flow's final report shows no slew miss at either level.

Results
-------

Sign-off of the release run (run record "Release 1.1: sign-off of both revisions from a clean checkout")
reads, at 770 MHz: slice 20.33 mW (29.43 in 1.0) with 10.86 mW in its own cells (12.53), block 138.05 mW
(204.63) with 10.77 mW in the top's own cells (11.18); top register skew 83.4 ps (194) at a mean latency of
591 ps (595), slice skew 24.5 ps (60); worst hold +11.2 ps at both levels (+1.9 at the top); 1,523 slice hold
buffers (2,235); 43,575 placed top cells for 21,659 synthesized (41,792 for 21,635). The top's skew, its own
cells' power and its cell count miss their targets and stand in the pending list.

What was not done
-----------------

The top's placed cells stay near twice its synthesis: the hold and repair buffers on its long nets were not
cut further. The tree's bound was not tried on the slice. Timing the flow on sign-off's extraction, which the
clock record proposes, was not set up; the margins above stand in for it.
