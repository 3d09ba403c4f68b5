Top: clock tree, routing and GDS
================================

Run ``top-11`` took the top from its netlist to GDS in about three minutes on 8 threads, with the slice views
of run ``slice-20``. The trials before it stopped at the clock tree, each for a cause read off its reports.

Memories on the register tree
-----------------------------

The tree builder gives macro clock pins a tree of their own, so the flow takes the sixteen memories' clock
pins off the net while the tree is built. The first trial then joined each pin to its nearest register leaf
net. The memory pin loads 25.5 fF, and its leaf's driver was often a ``BUFx2``. At the slow corner the
memories came 634 to 741 ps after the edge, against a register mean of 605 ps, and the flops on those leaves
rose to 700 ps and more:

.. code-block:: text

   ^ clkbuf_11_17__f_clk/Y (BUFx2)                                    1802.2
   ^ memory_clock_u_history_buffer_g_memory_0_u_sram_u_macro/Y (BUFx3) 1894.2   slew 134.5
   ^ u_history_buffer.g_memory[0].u_sram.u_macro/clk                   1897.2

Each memory now gets a buffer of its own beside its pin, fed from its nearest leaf net or from the net
above it. Of the tap and size (``BUFx4f`` to ``BUFx12f``), the script keeps the pair whose slow-corner
arrival comes nearest the mean of the leaf's flops. The memories then come 6 to 41 ps after the register
mean at the slow corner and 2 to 22 ps at the fast one (final clock report), and the leaves keep their load.

Loader beside its pins
----------------------

The RTL change of this run (``res_tlast`` and ``res_tuser`` reset) moved the placement. The history loader
was drawn to the middle of the die (median x 276 um) by the sixteen memories it writes, while its pins are
on the west edge. After the tree ``hist_tlast`` to ``u_hist_loader.tready_q`` failed by 16.1 ps through ten
buffers. The plan puts the loader at the west end of the memory row, and the flow now holds the loader's
873 cells in that strip (``flow/attnpool/regions.tcl``, an inclusive region from the core's south-west
corner to the first memory and up to the slices).

Chains that end at their pins
-----------------------------

The same trial failed ``scan_out[88]`` by 36.1 ps. The top's thirteen core chains were cut from one
nearest-flop tour that starts at the scan pins in the middle of the south edge, so a chain's last flop could
lie anywhere, here in the output stage at the east edge, across half the die from its port. The top now
orders its chains as petals: chain c takes the c-th sector of the flops by angle around the scan pins,
outwards along one half in 8 um bands and back along the other, so that both ends lie near the pins. The
hops are 3.4 um on average, 33.3 um at the 99th percentile, and 364.6 um at the longest.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Notes
   * - clock tree
     - +27.7
     - +10.0
     - 8,438 hold buffers; register skew 78 ps slow, 52 ps fast
   * - global route
     - -6.0
     - +10.0
     - 22,605 buffers added by repair, most on nets over the slices; 87 gcell edges over capacity, all with
       free tracks
   * - detailed route
     - +41.9
     - +8.8
     - 0 router violations, 0 antenna violations
   * - flat timing, func
     - +17.6
     - +7.9
     - both levels' final netlists and parasitics

The worst path at global route was ``u_sweep_ctrl.cfg_scale[18]`` to ``u_slice0/cfg_scale[18]``, whose
launch register the tree had clocked 145 ps after the mean; it met after detailed routing. Flat timing is
24 ps worse than the top alone at the slow corner, on ``res_tready`` to the output stage's clock gate: there
the port budgets count from the mean arrival over all registers, the slices' included, whose registers
arrive about 28 ps after the top's.

The placed top has 77,145 cells besides fill and taps, against 21,642 in the scan netlist: 54,809 are
repair buffers (placement, hold and global route) on a die that is 63% macros. SLVT is 16.4% of them.
