Base: repair and hold buffers cut at their causes
================================================

Runs ``top-11`` and ``slice-20`` closed the base at 770 MHz, but with far more buffers than the plan had
budgeted. The top placed 77,145 standard cells for 21,642 synthesized, and 54,809 of them were buffers that
the layout added. The slice placed 51,168 for 38,449, with 7,202 hold buffers. This record breaks the
buffers down and gives the fix for each large class. Runs ``slice-21`` and ``top-13`` are the layouts that
came out of it, and they became the frozen base of the timing ECO.

The census comes from ``flow/buffer_census.tcl``, which the router runs on a saved stage. It follows every
added buffer up to the root of its net, and classes the net by what it joins (memory pins, scan inputs,
slice ports, units and ports of the top). The repair is read from the buffer's name (``rebuffer`` setup,
``load_slew`` slew and capacitance, ``max_length`` wire length, ``hold``, ``input``/``output`` ports).
Comparing the stage databases gives the stage that added each buffer.

Top: where the buffers came from (``top-11``)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage and repair
     - Buffers
     - Largest classes
   * - Timing-driven placement, setup
     - 21,561
     - history buffer 6,078, scan enable 1,446, broadcast strip 2,356, memory inputs 2,261
   * - Placement, wire length and ports
     - 1,743
     - memory outputs 814
   * - Clock tree, hold
     - 8,430
     - memory inputs 4,645, candidate dealer 1,989, loader 809
   * - Global route, slew and capacitance
     - 15,867
     - history buffer 3,693, broadcast strip 2,694, other 2,259, memory outputs 1,622
   * - Global route, hold
     - 4,654
     - candidate dealer 1,094, loader 883, memory inputs 834
   * - Global route, wire length and block edges
     - 2,554
     - spread over every class

Two causes account for most of it.

**Crosstalk buffering that no limit asks for.** At global route the router reported 10,973 long wires and
13,067 nets "into or over blocks", and buffered 18,929 nets. Its placement had done the same on a smaller
scale, and timing-driven placement grew the cell area by 53% with it. These repairs come from the router's
own guard against switching neighbours: it buffers resets, nets into hardened blocks and wires over them.
Sign-off times setup and hold on extracted wires and checks slew, capacitance and fanout against Liberty,
and none of these asked for the buffers. The question of why top nets run over the slices has a short
answer. Few do (the strips carry the buses), but every net into a slice pin counts as a net into a block. A
placement hook now turns that guard off for the top (``tools/noise_cures_off.tcl``). The repair settings
themselves needed no change: no wire length limit is set, and slew and capacitance margins are the stock
zero. In a trial from the same floorplan, timing-driven placement then added 13% of area instead of 53%,
and global route 390 buffers instead of 22,605.

**Memories clocked late.** Each history memory needs 50 ps of hold on every input. In ``top-11`` their
clocks came 6 to 41 ps after the register mean, and the memory paths had at least 469 ps of setup slack. Now
each memory's clock buffer may tap the register tree up to eight levels above its leaf, of the leaf's
polarity, and aims 70 ps ahead of the leaf's flops at the slow corner (``MEMORY_CLOCK_LEAD``). In the trial
from the same placement, the hold buffers on memory inputs fell from 5,479 to 759. The slice's four memories
now hang on its register tree the same way.

Slice: hold buffers (``slice-20``)
----------------------------------

Of the slice's 7,202 hold buffers, 4,711 fed scan inputs and 1,197 memory inputs. The scan chains were
stitched by location before the tree was built, so only 4,019 of the 10,945 hops joined flops of one clock
leaf. Every other hop crossed leaves, and the skew between them needed a buffer. After the tree, each chain
now keeps its flops and takes them leaf by leaf (``flow/scan_reorder.tcl``), which gives 9,565 hops within
one leaf. The memories are clocked 70 ps early as at the top. The layout may also use the kit's HB delay
cells, which the platform's list of narrow cells had barred. Each step was tried from the same placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers at the tree
     - at global route
     - In all
   * - As ``slice-20``
     - 5,008
     - 2,194
     - 7,202
   * - HB delay cells freed
     - 4,399
     - 2,170
     - 6,569
   * - Chains by clock leaf
     - 1,669
     - 1,263
     - 2,932
   * - Both
     - 1,168
     - 1,309
     - 2,477
   * - Both, and memories 70 ps early (``slice-21``)
     - 896
     - 1,339
     - 2,235

In ``slice-21`` the hold buffers sit on scan inputs (746), memory inputs (213) and data inputs (1,272). Of
the data inputs, 1,024 buffers sit on the 256 ``q_data`` inputs, four each. Their registers are clocked
after the reference register that the port budgets count from, and an input's minimum delay is zero. Under
the 2,000 target the slice would need its port registers clocked ahead of that reference, which the
sign-off clock check bounds to 5% of the period. That is the next attempt. The figure stands in the pending
list until then.

The top, run again
------------------

Run ``top-12`` took the top through routing with the crosstalk guard off and the memories early, on the old
slice views. It met setup by 35.9 ps at global route and missed by 16.0 ps after detailed routing. The
misses were on ``res_tready`` paths into the output stage, where hold repair had added up to seven buffers.
Run ``top-13`` is the same flow with the views of ``slice-21`` and the HB cells freed. It met setup by 44.8
ps and hold by 8.8 ps after routing (route report), with 3,793 hold buffers at global route against 5,915.
Note that the router also picks ``HB1xp67`` as its port buffer now, because it is the smallest buffer.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-11``
     - ``top-13``
     - ``slice-20``
     - ``slice-21``
   * - Synthesized cells
     - 21,642
     - 21,635
     - 38,449
     - 38,449
   * - Placed standard cells
     - 77,145
     - 41,792
     - 51,168
     - 46,206
   * - Buffers the layout added
     - 54,809
     - 19,614
     - 12,162
     - 7,308
   * - Hold buffers
     - 13,084
     - 8,521
     - 7,202
     - 2,235
   * - Standard-cell area (um2)
     - 9,437
     - 6,169
     - 8,246
     - 7,835
   * - Setup / hold after routing (ps)
     - +41.9 / +8.8
     - +44.8 / +8.8
     - +43.6 / +3.8 (sign-off)
     - +47.6 / +10.7

The top's placed cells are now 1.93 times its synthesized count. Its synthesis reads the slice's timing view,
so the new slice gave it 21,635 cells against 21,642. In ``top-13`` the largest classes left are
the candidate dealer (3,481 buffers, most of them hold buffers on ``cand_tdata``, whose registers are clocked
late like the slice's ``q_data`` ones), the memory inputs (3,379, mostly setup buffers on the long
write-data nets along the memory row) and the history buffer (2,584).
