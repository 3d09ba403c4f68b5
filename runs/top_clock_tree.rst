Top: clock skew and flow timing against sign-off
================================================

Sign-off of the release 1.0 top (run ``top-13`` with the views of ``slice-21``) reports a register skew of
194 ps at the slow corner and a mean clock latency of 595 ps, against 60 ps of skew inside the slice. Its
worst hold end is a scan hop between two history-buffer clock gates, which the flow's final report read at
10.5 ps and sign-off at 1.9 ps. We read the release databases, the tree step's log and sign-off's reports,
and timed the routed top again in OpenROAD sessions of our own. A session with the slow libraries, sign-off's
exported database and sign-off's slow-corner SPEF gives sign-off's figures to the last digit (register skew
194.3 ps, worst hold 1.94 ps), so the groups below are read from those sessions. The tree prototypes further
down were run on the release placement and timed on placement estimates.

Where the skew comes from
-------------------------

Sign-off's skew is the spread of the 9,772 ``core_clk`` register pins of the top itself, each taken midway
between its early and late arrival. At the slow corner they lie between 550.6 and 744.9 ps around a mean of
595.0 ps, so the late end contributes 150 ps and the early end 44 ps.

.. list-table:: Register clock latency at the slow corner, sign-off parasitics
   :header-rows: 1

   * - Group
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - All ``core_clk`` registers
     - 9,772
     - 550.6
     - 595.0
     - 744.9
   * - Behind the 45 clock gates
     - 7,476
     - 550.6
     - 588.2
     - 645.2
   * - Free of gates
     - 2,296
     - 557.8
     - 617.4
     - 744.9
   * - Below ``clkbuf_12_6_0_clk`` (feeds memories 12 to 15)
     - 145
     - 732.7
     - 736.1
     - 744.9
   * - Below ``clkbuf_10_0_0_clk`` (feeds memories 6, 7 and 10)
     - 444
     - 645.1
     - 653.9
     - 669.2
   * - Below ``clkbuf_10_1__f_clk`` (feeds memories 8 and 9)
     - 683
     - 620.8
     - 634.4
     - 647.8
   * - ``g_pair[6]`` data gate
     - 256
     - 550.6
     - 566.4
     - 585.3
   * - ``g_pair[7]`` data gate
     - 256
     - 560.9
     - 569.8
     - 618.0
   * - ``g_memory[1]`` arrival gate
     - 128
     - 567.1
     - 570.5
     - 575.0

Every register over 700 ps sits below one trunk buffer, ``clkbuf_12_6_0_clk``. They are free registers of
the AHB block, the result gatherer, the sweep controller and the reset stages (``core_rst_n``,
``slice_rst_n[3]``, ``u_ahb_regs.nan_events``, ``u_history_buffer.memory_read_done``). The tree builder left
``BUFx2`` cells at three levels of that branch, and the memory clock script then hung the buffers of four
memories on the net of the third one. Each of those buffers stands beside its memory's pin, up to 70 um
away, so the ``BUFx2`` drives four long wires as well as the tree below it:

.. code-block:: text

   clkbuf_4_1__f_clk     BUFx12f  (425.7,  96.9)   234.1 ps
   clkbuf_9_3_0_clk      BUFx10   (430.3,  54.3)   374.9 ps   after four buffers stacked in one place
   clkbuf_10_4_0_clk     BUFx2    (447.9,  99.1)   443.2 ps
   clkbuf_11_2_0_clk     BUFx2    (448.5,  99.1)   486.7 ps
   clkbuf_12_6_0_clk     BUFx2    (448.8,  99.1)   566.4 ps   memories 12, 13, 14 and 15 tapped here
   clkbuf_13_5_0_clk     BUFx5    (449.1,  99.1)   645.4 ps
   clkbuf_leaf_147_clk   BUFx12   (394.5, 105.8)   741.0 ps

The tree step's log shows the flops of the chosen leaves growing later as each memory joins that net:

.. code-block:: text

   g_memory\[12\].u_sram.u_macro/clk from BUFx12f on clknet_12_6_0_clk: 639.7 ps, aim 642.6 ps, 712.6 ps at the leaf's 21 flops
   g_memory\[13\].u_sram.u_macro/clk from BUFx4f on clknet_12_6_0_clk: 687.0 ps, aim 682.0 ps, 752.0 ps at the leaf's 21 flops
   g_memory\[14\].u_sram.u_macro/clk from BUFx12f on clknet_12_6_0_clk: 690.6 ps, aim 688.0 ps, 758.0 ps at the leaf's 23 flops
   g_memory\[15\].u_sram.u_macro/clk from BUFx12f on clknet_12_6_0_clk: 732.6 ps, aim 731.0 ps, 801.0 ps at the leaf's 23 flops

The script aims each memory at its leaf's flops but never checks what its buffer does to the other sinks of
the net it taps, and a net above a leaf is a trunk net. Memories 6 to 10 were tapped the same way, which
goes with the two groups at 634 and 654 ps. With sign-off's parasitics kept and only the six weak trunk
buffers of these branches set to ``BUFx6f``, the late end falls from 744.9 to 647.8 ps and the skew from
194.3 to 97.2 ps, at a worst hold of 1.2 ps.

The early end is the gated branches. On average the registers behind gates come 29 ps before the free ones,
part of which is the late free branches above, and the largest data gates were placed far from their
registers. The ``g_pair[6]`` data gate stands at (234.7, 94.5) um, while its 256 registers spread over 290 um
with their centre at (422.7, 83.9) um. It is hooked to the tree at level 7 (305 ps), and its own subtree of
six levels reaches the registers at 550 to 585 ps. On the branch of the earliest register the last two cells
are an ``INVx1`` and an ``HB1xp67``. The gates of ``g_pair[7]``, ``g_pair[5]``, ``u_sweep_ctrl.u_cfg_gate``
and ``g_memory[10]`` are 120 to 165 um from their registers on average. Twelve of the sixteen memories'
arrival gates and the result gatherer's six gates stand within 5 to 19 um of their registers, which then
spread by 1 to 17 ps. A gate drives 36 to 261 registers on 2 to 17 leaf nets.

The slices are not part of the figure, since sign-off counts the top's own register pins. Their clock pins
see the edge at 276.6 to 293.0 ps at the slow corner. With the slice's own insertion of 317 to 334 ps
(Slice: clock tree and hold buffers), the slices' flops fall about 595 to 625 ps after the edge, up to 30 ps
after the top's register mean and well inside the top's own spread.

Flow timing against sign-off
----------------------------

The flow's final report times the top on the router's own extraction, and the ECO rounds extract the same
way. Sign-off extracts the exported database with OpenROAD's extractor, the platform's rules and its own via
resistances, and times one corner a session. We timed the routed top in each way, with the same libraries
and constraints (``6_final.sdc`` with ``scan_en`` and ``test_mode`` held at 0).

.. list-table:: Worst slack (ps) of the top at each corner
   :header-rows: 1

   * - Session
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Gated scan hop, slow and fast
   * - Sign-off's reports
     - 57.7
     - 1.9
     - 238.6
     - 5.1
     - 1.9, 5.1
   * - Flow's final report
     - 44.8
     - 10.5
     - 230.5
     - 8.8
     - 10.5, 9.7
   * - Router's SPEF, each corner
     - 44.9
     - 10.5
     - 230.7
     - 8.8
     - 10.5, 9.6
   * - Router's SPEF read once, two corners in one session
     - 44.9
     - 10.5
     - 236.2
     - 8.1
     - 10.5, 9.1
   * - Sign-off's SPEF, two corners in one session, each with its own
     - 59.7
     - 1.9
     - 240.0
     - 5.1
     - 1.9, 5.1
   * - Sign-off's SPEF, one corner a session
     - 59.7
     - 1.9
     - 240.0
     - 5.1
     - 1.9, 5.1

The extraction makes the whole difference. The router's SPEF carries 191.4 pF of net capacitance against
178.3 pF in sign-off's, and the median net has 14% more in it. On the gated hop the flow's data arrive 3.6 ps
later and its capture edge 6.0 ps earlier. The capture branch runs through the chain of ``BUFx2`` and
``BUFx3`` cells in front of the ``g_memory[12]`` arrival gate, whose delay follows the wires closely:

.. list-table:: ``g_pair[6].data[20]`` to ``g_memory[12].arrival_word[46]/SI``, hold at the slow corner
   :header-rows: 1

   * - Item (ps)
     - Flow's final report
     - Sign-off
   * - Launch clock at ``data[20]/CLK``
     - 536.0
     - 536.1
   * - ``CLK`` to ``QN`` and wire
     - 113.5
     - 109.9
   * - Capture clock at ``arrival_word[46]/CLK``
     - 644.2
     - 650.2
   * - Reconvergence pessimism
     - -20.3
     - -20.7
   * - Library hold time
     - 7.1
     - 6.6
   * - Slack
     - 10.5
     - 1.9

Several corners in one session change nothing once each corner reads its own SPEF, and the flow's report
already times each corner on the same file. Derates (0.95 and 1.05, 0.90 and 1.10 on the memories) and
reconvergence pessimism are applied alike. Sign-off reads the sequential libraries with the condition taken
off the clock gate's ``CLK`` to ``GCLK`` arc. Timed with that copy the top's figures do not move, because
the ``ENA`` and ``SE`` pins of all 45 gates are driven by logic and none is held constant.

The 2.0 ps of setup that remain at the slow corner (1.4 ps at the fast one) come from the port budgets.
Sign-off picks the register nearest the mean latency as the reference pin in each corner
(``u_cand_dealer.q_data[174]`` at the slow corner, ``u_sweep_ctrl.delay_line[52][7]`` at the fast one). The
flow's constraints keep the register picked after the tree, ``g_pair[3].data[128]``, which is clocked 1.8 ps
earlier at the slow corner. The ECO round's end ``u_hist_loader.in_valid`` is such a port path. The flow
read it at 11.2 ps at the fast corner in the base and sign-off at 15.1 ps, 2.8 ps of which come from the
extraction and 1.0 ps from the reference pin. The flow was pessimistic there and optimistic on the gated hop,
so the round padded an end that sign-off did not rank.

The slice shows the same pattern. Its flow report reads 47.6 ps of setup at the slow corner against 57.9 ps in
sign-off. Timed on sign-off's SPEF our session gives 57.86 ps setup and 29.94 ps hold at the slow corner
(sign-off 57.86 and 29.94), and 392.98 and 10.01 ps at the fast one (sign-off 394.67 and 10.52).

Proposed flow changes
---------------------

The tree prototypes start from the release placement (``3_place.odb``) with the release flow's tree step and
memory script. They are timed at the slow corner on placement estimates, where the release tree reads
146.9 ps of register skew, and the repair is the release flow's (setup and hold together, hold margin 10 ps).
The release flow itself comes out exactly as in ``top-13``, with 4,728 hold buffers and setup +6.6 ps.

.. list-table:: Tree prototypes on the release placement, slow corner, placement estimates
   :header-rows: 1

   * - Tree step
     - Register skew (ps)
     - Gated mean before free (ps)
     - Hold buffers
     - Setup after repair (ps)
   * - Release flow
     - 146.9
     - 23.6
     - 4,728
     - +6.6
   * - Memory buffers beside the trunk buffer they tap
     - 69.0
     - 11.0
     - 4,742
     - +3.4
   * - A 40 ps skew limit on the tree builder
     - 56.2
     - 15.9
     - 3,659
     - +1.9
   * - Buffers beside the trunk and a 40 ps skew limit (60 ps gives the same tree)
     - 48.8
     - 5.9
     - 3,922
     - +3.5
   * - Buffers beside the trunk and a 100 ps skew limit
     - 67.7
     - 10.0
     - 4,847
     - +19.9
   * - Clock gates moved onto their registers' centre, then the tree
     - 74.8
     - not read
     - not run
     - not run
   * - Gates moved, buffers beside the trunk, 40 ps skew limit
     - 68.6
     - not read
     - not run
     - not run

1. Memory clock taps. Where the chosen tap is a trunk net, the memory's buffer should stand beside the trunk
   buffer that drives it, so that the trunk carries a short stub and the memory's ``BUFx12f`` drives the long
   wire. The script should also reject a tap whose other sinks move by more than a few picoseconds. This
   removes the late group below ``clkbuf_12_6_0_clk`` and halves the skew after the tree (146.9 to 69.0 ps).
   Fifteen memories keep a lead of 2 to 79 ps on the register mean and one comes 33 ps after it. With the skew
   limit of the next item all sixteen lead by 28 to 73 ps. A clock gate in place of each memory's buffer,
   placed beside the memory's pin, would tap the trunk the same way and carry the same hazard.
2. A skew limit on the tree. Without one the tree builder spends skew on timing and the repair keeps it. The
   limit goes into ``CTS_ARGS``, which replaces the stock arguments, so they must be repeated there. With 40
   ps and the taps of item 1, the skew after the tree was 48.8 ps, the registers behind gates came within 6 ps
   of the free ones on average, and the repair inserted 806 fewer hold buffers and resized 6,713 cells
   instead of 11,079. The limit alone gave the fewest hold buffers (3,659), but there the memory script
   still loaded a trunk net with six memories and the flops of its leaves moved from 662 to 723 ps, so both
   changes belong together. A limit of 100 ps bought setup (+19.9 ps) with more hold buffers (4,847).
3. Gate placement and cloning. Moving the gates onto their registers' centre before the tree did not help
   (74.8 ps alone, 68.6 ps with the other two changes, against 48.8 ps without the move). The large data gates
   serve registers spread over 290 um, so no single place suits them. The tree builder's own gate cloning made
   no copies. One gate for each region of the history pairs, from synthesis, would let each copy stand among
   its registers, and is untested.
4. Timing on sign-off's extraction. The final report and the ECO rounds should time on a SPEF from
   OpenROAD's extractor with the platform's rules and sign-off's via resistances, read with ``-corner`` for
   each corner. In our sessions this brings the top's worst hold to sign-off's exactly at both corners and the
   worst setup within 2.0 ps (slow) and 1.4 ps (fast). The slice comes within 0.0 ps (slow) and 1.7 ps (fast)
   on setup and 0.5 ps on hold. Re-picking the port budgets' reference register in each corner, as sign-off
   does, would remove the rest. The ECO round would then pad the gated hop at 1.9 ps instead of
   ``u_hist_loader.in_valid``.

Not checked
-----------

The prototypes were not routed or signed off, and the skew figures after routing will differ from those on
placement estimates (the release tree read 146.9 ps there and 194.3 ps after routing). The hold buffers of
the gate-move variants, the memories' clock slew with the new buffer places (sign-off reads up to 90 ps at
``g_memory[1]`` and ``g_memory[13]`` today), skew limits other than 40, 60 and 100 ps and the typical corner
were not looked at. The ECO revision at 1250 ps was not timed again, and memory clock gates in place of the
buffers were not tried. The prototype scripts stay outside the repository.
