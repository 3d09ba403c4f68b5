Timing ECO, round 1: threshold swaps at 800 MHz
===============================================

The ECO starts from the frozen base of runs ``slice-21`` and ``top-13`` (commit ``84c8738`` builds both),
and raises the core clock from 1298.7 ps to 1250 ps. Each round is a script in ``eco/`` that the router runs
on the routed database of the round before. ``eco/common.tcl`` reads it, times it on extracted wires with
the flow's constraints at 1250 ps, holds every cell that drives a clock net with ``set_dont_touch``, and
keeps the layout's don't-use list. Round 1 at each level allows only threshold swaps within a cell's
footprint (``repair_timing -sequence vt_swap -match_cell_footprint -skip_last_gasp``), so no cell moves and
no wire changes.

Slice (``slice-eco-1``)
-----------------------

At 1250 ps the base slice missed setup on two endpoints in the bag normalizer's third stage, by 1.1 and
0.9 ps, with the value lanes' products close behind:

.. code-block:: text

   u_bag_normalizer.n3_part_middle[85]$_DFF_P_/D   1677.8  1679.0   -1.1 (VIOLATED)
   u_bag_normalizer.n3_part_middle[35]$_DFF_P_/D   1666.0  1666.9   -0.9 (VIOLATED)
   u_value_lanes.p1_product[23]$_DFF_P_/D          1626.2  1625.0    1.2 (MET)

The round aims for 20 ps in hand at the slice, since flat timing of the two levels together reads the
slice's paths within a few picoseconds of the slice alone. It swapped 37 cells, most of them full adders and
OA gates of the normalizer's divider and the lanes' multipliers, from RVT to LVT and a few from LVT to SLVT.
The worst endpoint is then +20.1 ps. A first version of the round also changed two INVx1 cells to INVxp33
and INVxp67, which the layout's don't-use list bars and whose width differs. The round now applies the
list and keeps each cell's footprint.

Top (``top-eco-1``)
-------------------

With the ECO slice's views, the base top met 1250 ps by 39.4 ps at the slow corner in the flow's timing,
and by 40.6 ps in sign-off's (quick run of the slack check). Its worst paths run from ``res_tready`` into
the output stage, with the hold buffers that the base put there, and a first version of the round that
allowed threshold swaps and sizing there changed one cell for no gain. A round that changes nothing leaves
sign-off's frozen check without a layout to compare ("frozen.start is the final layout itself"), so the
round now mends the top's one thin hold end instead. At the fast corner ``u_hist_loader.in_valid`` kept 3.1
ps of hold. An ``HB1xp67`` delay cell now stands ahead of its pin, placed by the tool and legalized with every
other cell locked. Its two nets were routed again with 0 violations, and the worst hold slack at the fast
corner is then 4.9 ps. The router's own hold repair, tried first with margins of 8 and 4 ps, padded 1,090
and 669 ends that met, which would have spent most of the 3% allowance.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice base at 1250 ps
     - ``slice-eco-1``
     - Top base at 1250 ps
     - ``top-eco-1``
   * - Setup, slow corner (ps)
     - -1.1 (2 endpoints)
     - +20.1
     - +39.4
     - +39.4
   * - Hold, fast corner (ps)
     - +7.3
     - +7.3
     - +3.1
     - +4.9
   * - Instances touched
     - 
     - 37 of 46,210 (0.08%)
     - 
     - 1 of 41,812 (one added)
   * - Largest displacement
     - 
     - 0 um
     - 
     - 0 um
   * - SLVT share
     - 3.78%
     - 3.81%
     - 2.59%
     - 2.59%

Flat timing of the ECO revision (``make flat-timing-eco``: the ECO top with each slice copy's ECO
parasitics, at 1250 ps) passes in both modes at both corners, with setup +20.1 ps at the slow corner and hold
+8.0 ps at the fast one in functional operation. The equivalence checker proves each level's ECO netlist
equal to its frozen netlist (``make slice-eco-equivalence top-eco-equivalence``, 2 s each), and sign-off's
frozen check passes at both levels (quick runs: 6 of 6 items in the slice, 8 of 8 at the top).
