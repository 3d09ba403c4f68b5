Release 1.1: the top's buffers and clock again
==============================================

The first release 1.1 run (commit ``bdb5245``, run ``top-14``) left three of the top's targets missed: 43,575
placed cells for 21,659 synthesized (2.01 times, target 1.5), 83.4 ps of register skew at the slow corner
(target 80) and 10.77 mW in the top's own cells at 770 MHz (target 10.06). This record follows the attempts
that came after it. Every trial below starts from ``top-14``'s netlist and floorplan, and from its placement
where the table says so, in scratch build folders; placed cells are counted as sign-off counts them (every
standard cell but fill and taps). Where a trial went through routing, the top's sign-off command was run on
it with ``--only slack,clocks,power,placement`` against the release slice. The release's own figures come
from the clean-checkout run at the end.

Where the buffers were
----------------------

The buffer census (``flow/buffer_census.tcl``) of ``top-14`` counts 21,227 buffers that the layout added: 9,251
for hold, 9,235 for setup, 1,691 for slew and capacitance and 1,043 at ports. The setup buffers come from
timing-driven global placement (9,164 of them). Three findings pointed at the hold buffers.

**Global-route estimates read the clock trunks far too heavy.** The router estimates wires from the
platform's per-layer values, which know nothing of the tree's double-spacing rule. On the routed database of
``top-14`` the trunk net below ``clkbuf_1_0_0_clk`` has 35.9 fF of wire by the global-route estimate and 27.9 fF
by extraction, the one below ``clkbuf_2_0_0_clk`` 22.8 and 14.2 fF. Every register's clock arrived 56 to 110 ps
later at global route than after extraction (5th and 95th percentile, fast corner), and hold repair padded
the paths whose launch and capture pass different numbers of trunk nets. The input ``hist_tdata[5]`` into
``u_hist_loader.in_data[5]`` kept five delay cells (``HB3``, ``HB4``, ``HB3``, ``HB1``, ``HB1``) and 106.8 ps of
hold slack in the flow's final report (100.5 ps by sign-off). The memory outputs into the arrival registers
took 2,224 delay cells for hold at the slow corner, where the memories' typical-only views keep their
clock-to-output while the tree grows slower. With the extraction rules in force for estimates
(``tools/estimates_by_rules.tcl``), the same database gives 28.9 and 15.0 fF on those two nets, clock
arrivals within -4.2 and +9.6 ps of the extracted ones, and per-end hold within -9.7 and +7.8 ps (against
-24.4 and +25.5 ps with the platform's values).

**The top's scan chains cross clock leaves.** The slice has reordered its chains by clock leaf after the
tree since release 1.0; the top had not. Of the top's 9,945 hops, 5,799 joined flops of one leaf; after the
reorder (``flow/scan_reorder.tcl``) 9,080 do.

**The scan enable is buffered as a chain.** Timing-driven placement buffered ``scan_en`` with 1,023 small
buffers and inverters in up to 30 levels for 10,011 loads, although the pin is held constant in every
sign-off mode.

Trials
------

The run table (``runs/runs.csv``) names trials A, B, D, H, T1, Q2, R and G1 as ``top-15a``, ``top-15b``,
``top-15d``, ``top-15h``, ``top-15t``, ``top-15q``, ``top-15r`` and ``top-15g``. Slack at global route is the
flow's report before its post-route hook, so Q2's figures there are T1's.

.. list-table:: Top trials (placed cells by the final or global-route database; sign-off figures where run)
   :header-rows: 1

   * - Trial
     - Placed cells
     - Hold buffers
     - Setup, hold at global route (ps)
     - Sign-off: own cells (mW), skew, latency, setup, hold (ps)
   * - ``top-14`` (release run of ``bdb5245``)
     - 43,575
     - 9,251
     - 
     - 10.77, 83.4, 591, +53.4, +11.2
   * - A: estimates by rules from the tree on, hold margin 10 ps, ``top-14``'s placement
     - 39,935
     - 5,927
     - +54.6, +10.0
     - 
   * - B: rules from placement on, no buffering in timing-driven placement
     - 39,288
     - 7,855
     - +16.8, +11.6
     - 
   * - C: B with a tree skew bound of 30 ps
     - 40,922
     - 9,234
     - 
     - 
   * - D: A with the chains reordered by leaf
     - 37,968
     - 4,272
     - +50.7, +10.3
     - 10.35, 79.2, 583, +66.0, +5.6
   * - E: D with a hold margin of 5 ps
     - 37,744
     - 4,053
     - +48.6, +8.2
     - 
   * - F: B with the chains reordered
     - 38,071
     - 5,873
     - +18.6, +11.8
     - 
   * - H: rules from placement on, chains reordered
     - 37,457
     - 4,312
     - -6.7, +11.4
     - 
   * - I: H, and setup repair spending slack beyond its target on area
     - 37,124
     - 4,635
     - +27.1, +11.7
     - the final netlist failed the workload in the power check's simulation
   * - K: T1, and repair pricing area higher against period from the tree on
     - 37,526
     - 
     - +56.0, +12.5
     - 
   * - L: K's pricing from placement on
     - 38,273
     - 
     - +18.4, +12.3
     - 
   * - T1: D with a hold margin of 12 ps (this release's flow without the trim)
     - 37,775
     - 4,108
     - +52.9, +12.7
     - 10.33, 84.8, 584, +70.2, +5.6
   * - Q2: T1 with the early gated branches trimmed after global route
     - 38,078
     - 4,403
     - +52.9, +12.7
     - 10.35, 68.3, 584, +66.2, +6.9
   * - R: Q2 with the scan enable's tree built again after placement
     - 40,009
     - 6,701
     - +31.9, +12.2
     - 
   * - G1: T1 on the netlist with 424 more registers gated (below)
     - 39,099
     - 6,569
     - +40.1, +12.3
     - 9.85, 98.1, 625, +48.6, +9.4
   * - G2: Q2 on that netlist
     - 39,786
     - 7,245
     - +40.1, +12.3
     - 9.87, 89.7, 626, +47.5, +11.6
   * - G3: G2, and late gated branches moved up the tree
     - 39,702
     - 7,162
     - 
     - register arrivals 590 to 724 ps (134 ps of skew) by sign-off's timing
   * - Trials without a number above (J, M) lost setup: -116.3 and -192.9 ps at global route
     - 
     - 
     - 
     - 

Notes on the trials:

- The estimates by rules and the chain reorder are the large steps (A and D against ``top-14``). With the rules
  in placement as well, setup at global route fell from +50.7 to -6.7 ps (H against D), so placement keeps the
  platform's values.
- Timing-driven placement without its own buffering (B, F) left the setup repair after the tree to insert
  5,400 buffers and the slew repair 3,300 more: B placed 650 cells fewer than A, with 38 ps less setup at
  global route.
- A hold margin of 5 ps instead of 10 saved 224 cells (E against D). The worst hold at sign-off sits on
  ``cand_tdata`` into ``u_cand_dealer.skid_data``, 5.6 ps in D and T1 with margins of 10 and 12 ps: the flow
  keeps one reference register for the port budgets, where sign-off picks one in each corner.
- Trial I's final netlist made the bench's workload fail in the power check's simulation ("candidate 4 (batch
  1, 256 rows) matches none of 1 allowed configurations"). That setting of the repair was not used again; the
  cause was not looked for. Sign-off's equivalence checks of every release netlist stand guard against such a
  netlist.
- Rebuilding the scan enable's tree took out 999 repair cells for 320 new ones, but the new cells, placed at the
  centres of their loads and legalized among the flops, changed the clock tree (1,181 tree buffers, from 829)
  and added 2,600 hold buffers (R against Q2).
- A tree bound of 30 ps instead of 40 (C) and of 35 (a run like T1, not in the table) changed nothing or cost
  hold buffers; the tree builder reports that its reserve for routing takes up a bound of 40 ps already.

The early gated branches
------------------------

In ``top-14`` and in T1 the earliest registers at sign-off are those of ``u_history_buffer.g_pair[6]`` and
``g_pair[7]``, 40 ps ahead of the mean, behind their data gates; five registers near slices 2 and 3 are the
latest. On placement estimates right after the tree these branches read only 7 ps early, so a trim there finds
nothing. On the global routes with the rules they read 20 to 32 ps early. After global route
``flow/clock_trim.tcl`` gives each gated branch more than 8 ps early a delay cell in front of its gate, the
cell (``BUFx2`` or an ``HB`` delay cell) that brings the branch's mean nearest the mean of all registers, or
none if none comes nearer; then setup and hold are repaired again. In Q2 it delayed ``g_pair[5]`` to ``[7]``
by one ``BUFx2`` each, and sign-off's register skew fell from 84.8 ps (T1) to 68.3 ps at the same latency.

Registers that load seldom, gated and taken back
------------------------------------------------

The power run of ``top-14`` shows 424 registers with load enables on the free clock whose outputs change in
under 1% of cycles, drawing 0.392 mW: the dealer's group queue, the loader's bag table, the sweep controller's
scales and pools and the gatherer's record queue. Commit ``8763b06`` put each group behind a clock gate that
its enable opens. The locked bench, coverage (100%), mutants (26 of 30, the four listed survivors) and the
four-state reset check passed. In layout the top's own cells drew 9.85 mW (G1), under the target of 10.06 mW,
but the tree balanced every register to its deepest gated branch: mean latency 625 ps against 595 in release
1.0, and register skew 98 ps. The record queue's new gate, with 16 registers, came 75 ps late, and moving such
a gate up the tree (G3) loaded a trunk net and made 100 other registers 40 ps late. The own-power target was
the one of the three left missed: commit ``3d4548e`` takes the gating back, and the pending list names it.
(Later finding: G1's final netlist fails sign-off's equivalence check against its synthesized netlist, in 68
registers of the register slave, so its 9.85 mW is no sign-off figure; see the run record "Release 1.1: the
top's latency, the slices' clock pins and gated registers".)

In the release run
------------------

The clean-checkout run of ``3d4548e`` (run record "Release 1.1: sign-off of both revisions from a clean
checkout") rebuilt the top exactly as trial Q2: 38,078 placed cells, register skew 68.3 ps at a mean latency
of 584 ps, setup +66.2 ps and hold +6.9 ps at 770 MHz, and the top's own cells at 10.35 mW. The clock trim
delayed ``g_pair[5]`` to ``g_pair[7]`` by one ``BUFx2`` each. The top met 1250 ps without an edit, so its ECO
revision is the base layout (see the pending list for the sign-off command's frozen check on it).

.. list-table:: The top's own cells at 770 MHz by group (mW), ``make power-breakdown``'s script
   :header-rows: 1

   * - Group
     - ``top-14``
     - ``top-15``
   * - Clock tree (``top-15``: 832 cells, the three trim cells included)
     - 2.214
     - 2.210
   * - Memory clock feed buffers
     - 0.147
     - 0.145
   * - Clock gates
     - 0.050
     - 0.051
   * - Registers, clock pins included
     - 3.670
     - 3.699
   * - Combinational logic
     - 0.796
     - 0.782
   * - Repair buffers
     - 3.355
     - 3.051
   * - Hold buffers
     - 0.351
     - 0.223
   * - Port buffers
     - 0.185
     - 0.190
   * - Own standard cells
     - 10.769
     - 10.351

The buffers removed saved 0.43 mW; the registers and the tree, which no buffer count touches, draw 5.9 of the
10.35 mW, so the own-power target of 10.06 mW needs fewer clocked registers, as the gated netlist showed.

What was not done
-----------------

The scan enable's tree was not tried with its leaves placed apart from the flops. The repair pricing of K was
not carried into the release, since its gain of 249 cells (0.7%, K against T1) was not checked at
sign-off. The latency of a tree with the
gated netlist was not looked at beyond the tree builder's own report, which balanced to 684 ps at the
latest register against 633 in T1. Runs with the same settings at 4 and at 8 threads gave the same cell
counts, and a place-stage rerun at 8 threads gave T1's counts again, so thread counts do not enter the
comparisons above.
