800 MHz revision: the status fix on metal layers
================================================

The fixed revision ``attnpool_fix`` is the timing ECO top with the status fix made by one scripted round on its
routed database (run fix-1, commit ``c56f9b8``). The fix keeps the core's five event counts through a core
reset alone and clears them, with the first mark, only while the fabric is in reset too (*Girvan-AttnPool
specification*, section "Status fix"). The base and timing ECO revisions keep release 1.1's RTL and the known
defect.

The logic change
----------------

In the RTL the counts lose their clear by the core reset alone. A register on ``hclk`` takes ``ahb_hresetn``, a
two-flop synchronizer brings it to ``clk``, and the counts and the first mark are cleared while both the
synchronized core reset and that signal are low. We first fed ``ahb_hresetn`` straight into the synchronizer.
The round's own timing then read -212 ps on the path from the port into the first stage, because the port's
input delay of 1000 ps and the fabric clock's 266 ps of latency leave nothing of the crossings' bound of one
core period. The register on ``hclk`` moves the crossing's start to a flop, as every other crossing of the
block starts.

Sign-off's equivalence check caught one mismatch in a scratch round. The first mark's flop is an enable flop,
and its load term in the netlist already holds the core reset (``rst_n && snapshot_load``), so moving only the
clear pin keeps the mark through a core reset. The RTL patch was written to match, which is also the behaviour
the specification gives.

The round
---------

``eco/fix_round1.tcl`` runs on ``attnpool_eco``'s final database, timed at 1250 ps with the ECO slice's views.
It finds the 25 registers by name, follows each one's D input back through any hold buffers to the gate in
front of it, and finds every input of that gate that carries the synchronized core reset through buffers and
inverters, with its polarity. It stops if such a gate or buffer drives any other load. It then takes the
spares from the clusters nearest the registers' centre, moves the pins, creates seven nets and routes again
only the nets that gained or lost a pin. No cell is added, removed, moved or resized, and fill is not touched.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - From the registers' centre
     - Use
   * - ``spare_72_dff0``
     - ``DFFHQNx1``
     - (470.070, 7.830)
     - 3.6 um
     - ``ahb_hresetn`` registered on ``hclk`` (net ``u_ahb_regs.fabric_active_n``)
   * - ``spare_72_inv0``
     - ``INVx2``
     - (469.854, 7.830)
     - 2.9 um
     - Its value, ``u_ahb_regs.fabric_active``
   * - ``spare_72_dff1``
     - ``DFFHQNx1``
     - (470.448, 8.100)
     - 3.7 um
     - Synchronizer's first stage on ``clk``
   * - ``spare_72_inv1``
     - ``INVx2``
     - (469.962, 8.100)
     - 2.8 um
     - Its value, ``u_ahb_regs.u_fabric_reset_sync.first_stage``
   * - ``spare_11_dff0``
     - ``DFFHQNx1``
     - (466.830, 21.870)
     - 13.7 um
     - Synchronizer's second stage, ``u_ahb_regs.fabric_running_n``
   * - ``spare_72_nand2``
     - ``NAND2x1``
     - (468.666, 7.830)
     - 2.5 um
     - ``u_ahb_regs.counts_kept``, from the core reset's complement and the second stage
   * - ``spare_72_and2``
     - ``AND2x2``
     - (468.990, 7.830)
     - 2.2 um
     - ``u_ahb_regs.counts_cleared``, its complement

The fix needs three flops and a cluster holds two, so the third comes from ``spare_11``, the next cluster up,
14 um away. The spare plan placed three clusters under the register block for this reason, and it needed no
revision. The flops keep the RTL's values, with an inverter restoring each from the flop's inverted output, so
that each one pairs with its register in the fixed netlist.

The clear moved on 31 pins of the 25 registers' gates: 28 from ``net9951`` (the core reset) to
``u_ahb_regs.counts_kept`` and 3 from ``net9965`` (its complement) to ``u_ahb_regs.counts_cleared``. The round
routed 16 nets again: the seven new ones, the two reset nets, the ``ahb_hresetn`` copy ``net15921``, the clock
leaves ``clknet_leaf_112_clk`` and ``clknet_leaf_2_hclk``, and the three tie nets that lost pins. The router
also moved two short nets next to them (``u_ahb_regs._0291_`` and ``u_ahb_regs._0306_``) to clear a spacing
conflict, so 18 nets differ from the ECO top's DEF.

Layers that changed
-------------------

A comparison of every net's wiring in the two DEFs (``make fix-record``) finds changes on M1 to M6 and on the
vias V1 to V5. M7, M8, M9 and every special net are unchanged, and so are the cells, fill and taps. A
metal-only respin would need the masks of M1 to M6 and V1 to V5.

Timing
------

The round's own timing at 1250 ps, before and after:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow, before / after
     - Hold, fast, before / after
   * - ``core_clk``
     - +28.4 / +28.4 ps
     - +14.1 / +14.1 ps
   * - ``fabric_clk``
     - +44.3 / +45.0 ps
     - +11.6 / +12.1 ps
   * - Crossings (path delay)
     - +908.1 / +908.1 ps
     - (no hold check)

Sign-off's slack at the changed ends, from its timing of ``attnpool_eco`` (run top-eco-5) and ``attnpool_fix``
(run fix-1) in the clean-checkout run, functional mode at 1250 ps. The worst changed end keeps +344.4 ps of setup
and +22.7 ps of hold. The worst setup path into 15 of the 25 registers starts at the synchronized core reset both
before and after the fix (after it, through the spare NAND or AND), and into the others at an event flag. The largest changes are
``nan_count[1]`` (+123.8 ps) and ``core_done_count[5]`` (+112.4 ps, whose worst path now starts at the candidate
flag), and ``nan_count[3]`` (-31.8 ps). We read only the start and end points of these paths.

Generated by ``make fix-record`` (``scripts/fix_record.py``); setup at SS and hold at FF, before -> after, in ps.
A dash means no such check: the spare flops had no data path before the fix, and the synchronizer's first
stage takes a crossing, which carries no hold check::

   spare_11_dff0/D                                             - -> 1082.8            - -> 22.7
   spare_72_dff0/D                                              - -> 675.5            - -> 60.7
   spare_72_dff1/D                                             - -> 1132.3               - -> -
   u_ahb_regs.core_done_count[0]$_DFF_P_/D                  490.8 -> 468.9         46.7 -> 47.1
   u_ahb_regs.core_done_count[1]$_DFF_P_/D                  500.7 -> 482.9         52.6 -> 52.6
   u_ahb_regs.core_done_count[2]$_DFF_P_/D                  504.0 -> 491.2         52.2 -> 52.2
   u_ahb_regs.core_done_count[3]$_DFF_P_/D                  504.8 -> 492.0         52.0 -> 52.0
   u_ahb_regs.core_done_count[4]$_DFF_P_/D                  505.4 -> 498.0         54.3 -> 54.7
   u_ahb_regs.core_done_count[5]$_DFF_P_/D                  494.8 -> 607.2         44.5 -> 44.9
   u_ahb_regs.core_done_count[6]$_DFF_P_/D                  505.2 -> 498.6         52.1 -> 52.5
   u_ahb_regs.core_done_count[7]$_DFF_P_/D                  491.5 -> 470.1         46.4 -> 46.8
   u_ahb_regs.first_pending$_DFFE_PP_/D                     488.2 -> 526.2         63.5 -> 63.1
   u_ahb_regs.nan_count[0]$_DFF_P_/D                        524.0 -> 499.1         53.2 -> 53.2
   u_ahb_regs.nan_count[1]$_DFF_P_/D                        505.5 -> 629.3         60.1 -> 56.7
   u_ahb_regs.nan_count[2]$_DFF_P_/D                        505.2 -> 486.6         54.9 -> 54.9
   u_ahb_regs.nan_count[3]$_DFF_P_/D                        490.9 -> 459.1         46.8 -> 46.8
   u_ahb_regs.order_count[0]$_DFF_P_/D                      421.5 -> 420.5         54.5 -> 54.5
   u_ahb_regs.order_count[1]$_DFF_P_/D                      386.5 -> 385.5         53.6 -> 53.7
   u_ahb_regs.order_count[2]$_DFF_P_/D                      353.1 -> 352.2         52.0 -> 52.0
   u_ahb_regs.order_count[3]$_DFF_P_/D                      345.2 -> 344.4         45.4 -> 45.4
   u_ahb_regs.overflow_count[0]$_DFF_P_/D                   498.1 -> 479.6         54.4 -> 54.4
   u_ahb_regs.overflow_count[1]$_DFF_P_/D                   499.0 -> 480.4         52.7 -> 52.7
   u_ahb_regs.overflow_count[2]$_DFF_P_/D                   472.3 -> 471.4         53.9 -> 53.9
   u_ahb_regs.overflow_count[3]$_DFF_P_/D                   464.2 -> 460.4         46.7 -> 46.5
   u_ahb_regs.partial_count[0]$_DFF_P_/D                    470.1 -> 469.3         53.0 -> 53.0
   u_ahb_regs.partial_count[1]$_DFF_P_/D                    439.1 -> 444.7         52.9 -> 53.7
   u_ahb_regs.partial_count[2]$_DFF_P_/D                    403.3 -> 409.1         53.5 -> 54.0
   u_ahb_regs.partial_count[3]$_DFF_P_/D                    393.2 -> 391.9         55.4 -> 58.3
   Worst after: setup 344.4 ps, hold 22.7 ps

Checks
------

Sign-off's run of ``attnpool_fix`` in the clean-checkout run of ``c56f9b8`` (run record "Release 1.2: sign-off
of the three revisions from a clean checkout") gave SIGNOFF PASS with 30 checks passed, and its frozen check
read::

   PASS  frozen       8 of 8 items passed, 189 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 18

The equivalence check proved the layout against the fixed RTL's synthesized netlist, and the RTL check
compared it with the fixed RTL (6 of 6 items each). The crossing check took the registered fabric reset as a
two-flop synchronizer (6 of 6). The bench ran the fixed revision's twelve runs on the RTL (16 of 16 items,
the defect's two runs among them), with 100% of lines and branches covered and 26 of 30 mutants caught (19 of
20 in control logic). Setup is +45.0 ps and hold +11.0 ps at 1250 ps, the drop 0.562%, and the block draws
138.97 mW at 800 MHz.

The project's checks of the fixed revision in the same run: flat timing at 1250 ps passes every mode and
corner (functional setup +20.1 ps and hold +11.1 ps, as in the ECO revision), scan shift passes on all 94
chains of the top and the slice, the four-state reset check passes on the fixed RTL and on the final netlist
(5 of 5 runs each), and the ECO counts of the fixed layout against the ECO top find nothing added, removed,
resized or moved. The last check failed, as it should, on a scratch layout with 26 cells added, before the
spare cells were part of the base.

Not checked
-----------

The fix was not simulated at gate level beyond sign-off's own runs, and no test of a metal-only respin's
masks was made beyond the DEF comparison above. The round was run on one layout. On another base layout it
would pick other clusters and other reset nets, and the crossing entry names the registered fabric reset by
its output net for that reason.
