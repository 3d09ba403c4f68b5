Release 1.0: power by group of cells
====================================

The top ``attnpool`` holds four placements of the hardened slice and 16 history memories (256 x 128), and
each slice holds four 64 x 256 memories: two query memories and two result memories. This record splits the
workload power of the four release 1.0 sign-off runs by group of cells. They are the record runs of commit
``33b1d45`` for the base at 1298.7 ps (``slice-21``, ``top-13``) and of ``d1f7f9b`` for the ECO revision at
1250 ps (``slice-eco-1``, ``top-eco-1``). The release runs (``--release``) judged the same layouts and were
not read.

How the figures were read
-------------------------

``make power-breakdown``, with ``POWER_SIGNOFF`` set to the release clone's sign-off folder, ran
``scripts/power_breakdown.py`` on each run's ``power/instances.tsv``, ``activity/activity.tcl``,
``power/macro*.lib`` and ``report.json``. Each instance falls in one group, first by its cell (clock gates,
flops, fill and tap) and then by the name that the flow gave it (``clkbuf_*`` clock tree, ``memory_clock_*``,
``hold*`` and ``eco_hold*``, ``input*`` and ``output*``, ``rebuffer*`` and ``load_slew*`` repair,
``remap*`` and synthesized names as logic). No instance of the four runs was left in the "other" row.
Sign-off adds a fixed power to each memory (2.0 mW per 64 x 256 and 2.5 mW per 256 x 128, from the limits
files), and at the top it counts each slice at the power of its own run. In every run the groups added up
to ``power_mw`` to the printed 0.001 mW, and the Liberty parts to the internal, switching and leakage figures.
The clock tree, memory clock buffers and clock gates together equal sign-off's ``clock_power_mw`` (2.325 mW
in ``slice-21``).
``make power-breakdown-selftest`` passed: the script failed, as it must, on a truncated instance table, on a
total that its groups miss by 2% and on a missing run folder.

Breakdown (mW)
--------------

Slice, ``slice-21`` (770 MHz) and ``slice-eco-1`` (800 MHz):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - ECO internal
     - ECO switching
     - ECO leakage
     - ECO total
   * - Clock tree
     - 566
     - 0.839
     - 1.420
     - 0.000
     - 2.259
     - 0.872
     - 1.474
     - 0.000
     - 2.346
   * - Memory clock buffers
     - 4
     - 0.009
     - 0.046
     - 0.000
     - 0.055
     - 0.010
     - 0.047
     - 0.000
     - 0.057
   * - Clock gates
     - 30
     - 0.010
     - 0.001
     - 0.000
     - 0.011
     - 0.011
     - 0.001
     - 0.000
     - 0.012
   * - Registers (clock pins included)
     - 10,965
     - 5.843
     - 0.502
     - 0.004
     - 6.348
     - 6.067
     - 0.521
     - 0.004
     - 6.592
   * - Combinational logic
     - 27,333
     - 1.281
     - 1.578
     - 0.012
     - 2.872
     - 1.331
     - 1.639
     - 0.012
     - 2.982
   * - Repair buffers
     - 4,551
     - 0.116
     - 0.790
     - 0.006
     - 0.912
     - 0.121
     - 0.820
     - 0.006
     - 0.947
   * - Hold buffers
     - 2,235
     - 0.022
     - 0.014
     - 0.001
     - 0.037
     - 0.023
     - 0.015
     - 0.001
     - 0.038
   * - Port buffers
     - 522
     - 0.011
     - 0.020
     - 0.000
     - 0.031
     - 0.011
     - 0.021
     - 0.000
     - 0.032
   * - Fill and tap
     - 54,703
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - **Own standard cells**
     - 
     - 8.131
     - 4.371
     - 0.023
     - **12.525**
     - 8.446
     - 4.538
     - 0.023
     - **13.006**
   * - Memories, Liberty (4)
     - 
     - 8.299
     - 0.092
     - 0.516
     - 8.906
     - 8.618
     - 0.095
     - 0.516
     - 9.229
   * - Memories, fixed (4)
     - 
     - 
     - 
     - 
     - 8.000
     - 
     - 
     - 
     - 8.000
   * - **Total** (``power_mw``)
     - 
     - 
     - 
     - 
     - **29.432**
     - 
     - 
     - 
     - **30.235**

Top, ``top-13`` (770 MHz) and ``top-eco-1`` (800 MHz):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - ECO internal
     - ECO switching
     - ECO leakage
     - ECO total
   * - Clock tree
     - 720
     - 0.715
     - 1.347
     - 0.000
     - 2.062
     - 0.742
     - 1.397
     - 0.000
     - 2.139
   * - Memory clock buffers
     - 16
     - 0.048
     - 0.162
     - 0.000
     - 0.210
     - 0.050
     - 0.168
     - 0.000
     - 0.218
   * - Clock gates
     - 45
     - 0.016
     - 0.002
     - 0.000
     - 0.018
     - 0.017
     - 0.002
     - 0.000
     - 0.019
   * - Registers (clock pins included)
     - 9,961
     - 3.538
     - 0.310
     - 0.003
     - 3.851
     - 3.670
     - 0.322
     - 0.003
     - 3.995
   * - Combinational logic
     - 11,436
     - 0.239
     - 0.694
     - 0.004
     - 0.937
     - 0.248
     - 0.721
     - 0.004
     - 0.973
   * - Repair buffers
     - 10,101
     - 0.551
     - 3.071
     - 0.012
     - 3.634
     - 0.572
     - 3.189
     - 0.012
     - 3.773
   * - Hold buffers
     - 8,521 (ECO 8,522)
     - 0.188
     - 0.151
     - 0.000
     - 0.340
     - 0.195
     - 0.157
     - 0.000
     - 0.353
   * - Port buffers
     - 992
     - 0.042
     - 0.089
     - 0.000
     - 0.131
     - 0.043
     - 0.092
     - 0.000
     - 0.136
   * - Fill and tap
     - 216,251
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - **Own standard cells**
     - 
     - 5.337
     - 5.826
     - 0.019
     - **11.183**
     - 5.537
     - 6.048
     - 0.019
     - **11.606**
   * - Memories, Liberty (16)
     - 
     - 33.211
     - 0.450
     - 2.062
     - 35.724
     - 34.487
     - 0.468
     - 2.062
     - 37.017
   * - Memories, fixed (16)
     - 
     - 
     - 
     - 
     - 40.000
     - 
     - 
     - 
     - 40.000
   * - Slices, each at its own run (4)
     - 
     - 65.724
     - 17.848
     - 2.156
     - 117.728
     - 68.248
     - 18.536
     - 2.156
     - 120.940
   * - **Total** (``power_mw``)
     - 
     - 
     - 
     - 
     - **204.634**
     - 
     - 
     - 
     - **209.562**

A slice's own standard cells draw 12.5 mW and the top's 11.2 mW, so the standard cells of the whole design
come to 61.3 mW of the 204.6 mW. The 32 memories take the other 143.4 mW: 72 mW fixed and 71.3 mW from their
views. At the top the repair buffers (3.6 mW, mostly switching of the long nets they drive) draw almost as much
as the registers and four times as much as the logic. Every group but leakage draws about 3.8% more in the ECO
revision, close to its 3.9% higher clock rate over a workload of the same cycles. The fixed parts stay, so
the total rises by 2.4%.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memories
     - Accesses per cycle (ce_in duty)
     - Power each, base
     - Clock pin each, base
     - Power each, ECO
   * - Query memories (slice, 2)
     - 0.2214
     - 4.242, 4.252
     - 2.072
     - 4.324, 4.334
   * - Result memories (slice, 2)
     - 0.0069
     - 4.206
     - 2.072
     - 4.286
   * - History memories (top, 16)
     - 0.1105
     - 4.717 to 4.807
     - 2.072
     - 4.797 to 4.891

The select (``ce_in``) is launched by a flop on the memory's clock and rises exactly as often as it is high,
so every access is a single cycle and its duty is the number of accesses per cycle. The memories' views charge
their clock pin 1.345 pJ for a rise and 1.345 pJ for a fall, the 64 x 256 and the 256 x 128 alike (read from
the runs' ``power/macro*.lib``). They charge it on every edge, whether or not the memory is selected. That is
2.072 mW per memory at 770 MHz and 2.152 mW at 800 MHz, nearly all of a view's internal power, although a
result memory is accessed once in 145 cycles.

What no timing or function needs
--------------------------------

These are the three largest items in the base runs, design-wide (four slices and the top):

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Memory clock pins in cycles without an access
     - 58.87 mW (28.8%)
     - 61.13 mW (29.2%)
   * - Registers on free-running clocks whose output changed in under 1% of cycles
     - 6.48 mW (3.2%)
     - 6.73 mW (3.2%)
   * - Memory clock buffers in cycles without an access
     - 0.38 mW
     - 0.39 mW

The memory clock pins account for 29.49 mW at the top (16 x 2.072 mW x 0.8895) and 7.34 mW in each slice
(1.61 mW per query memory, 2.06 mW per result memory). The registers are 1,434 per slice (1.30 mW) and 1,419
at the top (1.28 mW), classed by the toggle rates of their CLK and QN pins in the activity. The largest
sets are the slice's ``query_beat`` register and the top's sweep delay line. Where such a register has a load
enable, a clock gate on it would remove most of that power. A register without one changed rarely only
because its data did in this workload, and it would need an enable first.

Gating the memory clocks
------------------------

With a clock gate enabled by its select in front of each memory's clock buffer (as commit ``3876c07`` does,
after the release), the memory and its buffer see edges only in the cycles that access it. That saves the
first and third items above. That
comes to 59.24 mW in the base (top 29.68 mW, each slice 7.39 mW) and 61.52 mW in the ECO revision, less
about 0.01 mW for the 32 gates (the design's own ICGx1 cells draw about 0.4 uW each). The top's 204.6 mW
would fall to about 145.4 mW, and the ECO's 209.6 mW to about 148 mW.

Note that 58.87 mW of the 59.24 mW rests on the views charging an unselected memory's clock. A compiled
memory that conditions its clock power on the select would not draw it in the first place, so gating would
save only the clock buffers and their nets, 0.38 mW less the gates' own power, plus whatever that memory still
draws at an unselected clock, which these views do not state.

What was not checked
--------------------

The activity comes from a simulation without cell delays, so glitch power is left out, and the memory
views are typical-only (sign-off's own notes). The instance table does not split a register's internal
power by pin, so the register item counts the whole power of those registers, not only their clock pins. The
1% bound and the access rates hold for this workload only. The gating saving was computed from these figures
and not run through the layout or sign-off, and its effect on the memories' clock timing was not checked.

Release 1.1
-----------

The same script on the record runs of release 1.1 (commit ``bdb5245``, runs ``slice-22`` and ``top-14``)
gives the breakdown below at 770 MHz, beside release 1.0's. The memories now draw 9.47 mW in a slice (16.91
mW in 1.0) and 45.96 mW at the top (75.72 mW), since each memory's clock pin sees an edge only when the
memory is selected. The slice's registers draw 1.08 mW less, because 3,272 of them load only with valid
data, and its tree 0.35 mW less. At the top the tree, the memory feeds and the clock gates draw more than
in 1.0, since the tree was rebuilt with a skew bound, and the 787 gated registers of the sweep controller
save 0.18 mW. The top's own cells therefore fell by 3.7% only, against the target of 10%.

.. list-table:: Own standard cells at 770 MHz (mW), release 1.0 and 1.1
   :header-rows: 1

   * - Group
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - Clock tree
     - 2.259
     - 1.910
     - 2.062
     - 2.214
   * - Memory clock buffers (1.1: feed buffers)
     - 0.055
     - 0.071
     - 0.210
     - 0.147
   * - Clock gates
     - 0.011
     - 0.036
     - 0.018
     - 0.050
   * - Registers, clock pins included
     - 6.348
     - 5.268
     - 3.851
     - 3.670
   * - Combinational logic
     - 2.872
     - 2.643
     - 0.937
     - 0.796
   * - Repair buffers
     - 0.912
     - 0.851
     - 3.634
     - 3.355
   * - Hold buffers
     - 0.037
     - 0.037
     - 0.340
     - 0.351
   * - Port buffers
     - 0.031
     - 0.040
     - 0.131
     - 0.185
   * - Own standard cells
     - 12.525
     - 10.856
     - 11.183
     - 10.769
   * - Level's power, memories and slices included
     - 29.432
     - 20.330
     - 204.634
     - 138.052
