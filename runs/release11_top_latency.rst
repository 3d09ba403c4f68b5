Release 1.1: the top's latency, the slices' clock pins and gated registers
===========================================================================

The release run of commit ``3d4548e`` (run record "Release 1.1: sign-off of both revisions from a clean
checkout", its second run) left the power of the top's own cells at 10.35 mW at 770 MHz against a target of
10.06 mW. The one lever that had reached the target, 424 more registers behind clock gates (commit ``8763b06``,
trial G1 of the run record "Release 1.1: the top's buffers and clock again"), made the top's register skew
and latency miss theirs. This record is the third attempt at that target. It finds what sets the top's clock
latency, feeds the slices' clock pins apart from the tree (commit ``ffb8017``), finds and mends a fault of the
top's scan reorder that made gated layouts differ from their netlists (commit ``5fc9c01``), and gates four of
the five groups of ``8763b06`` again (commit ``fdf38b2``).

Every trial below ran in a scratch build folder with the committed flow of ``3d4548e`` and the changes that the
table names, with that run's release slice (views and GDS), from the netlist and the stage that the table
names, at three to six threads (the layout steps give the same result at any thread count: the release run at
eight rebuilt ``top-16q``'s final DEF byte for byte). The run table (``runs/runs.csv``) names them ``top-16a`` to ``top-16r``; ``top-16a`` to ``top-16k`` ran
with the scan reorder of ``3d4548e``, ``top-16l`` to ``top-16r`` with that of ``5fc9c01``.

How the figures were read
-------------------------

- *Arrival*: the late clock arrival at the slow corner of each of the top's 9,772 registers of the core clock
  (memories and slices left out), on the flow's final parasitics, read by a scratch timing script; the table
  gives their mean and their range. On the release layout this mean is 618.9 ps where sign-off's mean latency
  is 583.9 ps, so the two differ by about 35 ps and only differences between trials are compared.
- *Sign-off*: ``signoff run signoff/attnpool.toml --only slack,clocks,power,placement`` on the trial's final DEF
  and GDS, in a clone whose build folder held the trial's layout and the release slice; ``equiv`` was added or
  run alone where the table says so, with the trial's own synthesized netlist as ``files.synth``.

What sets the top's latency
---------------------------

The top's tree reaches the four slices' clock pins, which the slice's timing view gives 325 ps of insertion
delay (its latest clock tree path at 40 ps of input slew, slow corner), and it balances the top's registers
against the slices' registers behind those pins. On the release layout the pins are reached at 313 to 329 ps
and the registers' mean arrival is 618.9 ps. The pins lie on the slices' south edges at y = 112 um, 168 to 305
um from the clock port, so the trunk to them, and the balance against them, fix the latency of every other
register.

With the pins taken off the clock net while the tree is built (trial ``top-16k``, on the gated netlist of
``8763b06`` with the builder allowed to copy clock gates, tree stage only), the tree builder's own report gave
its latest sink 488.7 ps after the clock port, against 650.7 ps for the same netlist and placement with the
pins on the net (``top-16b``); the registers' mean arrival right after the tree was 519.1 ps. The gated
branches of the history pairs are the other limit: each of their gates drives 256 registers through five or
six levels, so its clock pin needs 260 to 320 ps of lead on its registers (release layout:
257 ps at ``g_pair[7]``, whose gate is fed at 362 ps from a leaf net right under a third-level trunk net).

Trials
------

The slice clock feed of trials ``top-16f`` to ``top-16j`` and ``top-16l`` to ``top-16r`` takes the slices' clock pins off the net during the
tree and, after it, hangs each pin on the register tree through one to three feed buffers (``BUFx12f``,
``BUFx16f`` or ``BUFx24``), the first beside the tap's driver, the others spread along the way; of the tree's
nets of even polarity whose arrival lies up to 180 ps before the aim, the 12 nearest the pin are tried, and the
chain whose arrival at the pin comes nearest the aim is kept. The aim is the registers' mean arrival less the
slice's insertion delay (314 ps in ``top-16f`` and ``top-16g``, the view's 324.9 ps from ``top-16h`` on).

.. list-table:: Top trials on gated netlists (arrival in ps; sign-off: own cells in mW, register skew, mean latency, setup and hold in ps)
   :header-rows: 1

   * - Trial
     - Netlist and change
     - Arrival: mean (range)
     - Sign-off
     - Equivalence with its synthesized netlist
   * - ``top-15`` (release)
     - release netlist, release flow
     - 618.9 (583.6 to 641.0)
     - 10.35, 68.3, 584, +66.2, +6.9
     - passes (release run; again with this record's set-up on trial Q2's layout, which the release run
       rebuilt exactly)
   * - ``top-16a``
     - ``8763b06`` (five more gates), release flow: trial G2 again
     - 668.4 (636.3 to 741.6)
     - (G2: 9.87, 89.7, 626, +47.5, +11.6)
     - fails: 68 registers of the register slave (``u_ahb_regs``), by the old scan reorder
   * - ``top-16b``
     - as ``top-16a``, the tree builder allowed to copy clock gates (223 copies)
     - 659.4 (622.4 to 696.6)
     - 10.69 (clock network 3.08 mW, from 2.41), 60.1, 622, +80.0, +10.7
     - fails: the same 68 registers
   * - ``top-16c``
     - release netlist, gates copied (190 copies)
     - 648.0 (624.6 to 676.8)
     - 56.4, 609, +72.5, +12.0; the workload failed in the power check's simulation
     - not run
   * - ``top-16d``
     - group queue and bag table gated (two gates of ``8763b06``)
     - 682.0 (652.5 to 722.8)
     - not run
     - fails: 128 registers of the sweep controller's value data (``u_sweep_ctrl.bc_val_data``)
   * - ``top-16e``
     - as ``top-16d`` with the batch and start gates (four gates)
     - 675.8 (641.6 to 735.3)
     - not run
     - not run
   * - ``top-16f``
     - ``top-16a``'s placement with the slice clock feed
     - 657.5 (623.4 to 710.3)
     - 9.94, 82.6, 617, +43.8, +10.7
     - fails: the same 68 registers
   * - ``top-16g``
     - ``top-16d``'s placement with the slice clock feed
     - 584.5 (550.9 to 612.8)
     - 55.7, 546, +37.4, +11.7; the workload failed in the power check's simulation
     - fails from the tree stage on: ``u_sweep_ctrl.bc_val_data[92]``, by the old scan reorder
   * - ``top-16h``
     - as ``top-16g``, aim from the view's insertion delay
     - not read
     - +50.2 setup, +7.5 hold; the workload failed in the power check's simulation
     - fails: ``u_sweep_ctrl.bc_val_data[92]``
   * - ``top-16i``
     - ``top-16e``'s placement with the slice clock feed
     - 611.3 (586.2 to 652.2)
     - not run
     - not run
   * - ``top-16j``
     - release placement (``top-15``) with the slice clock feed
     - 593.3 (558.5 to 630.5)
     - not run
     - not run
   * - ``top-16l``
     - ``top-16e``'s placement (four gates), slice clock feed, reorder of ``5fc9c01``
     - 630.7 (600.1 to 660.9)
     - 9.87, 59.5, 592, +53.7, +14.1; 41,342 placed cells
     - passes
   * - ``top-16m``
     - ``top-16d``'s placement (two gates), slice clock feed, reorder of ``5fc9c01``
     - 586.2 (547.7 to 612.8)
     - 10.29, 63.7, 549, +51.9, +4.1; 39,842 placed cells
     - passes
   * - ``top-16n``
     - ``top-16a``'s placement (five gates), slice clock feed, reorder of ``5fc9c01``
     - 658.8 (625.5 to 702.9)
     - not run
     - not run
   * - ``top-16o``
     - ``top-16a``'s placement (five gates), release flow with the reorder of ``5fc9c01``
     - 676.6 (646.3 to 751.2)
     - not run
     - not run
   * - ``top-16p``
     - release placement, release flow with the reorder of ``5fc9c01``
     - 619.2 (581.6 to 643.7)
     - not run
     - not run
   * - ``top-16q``
     - ``top-16l`` with the memory clock fix of ``68089eb``: adopted
     - 610.2 (581.2 to 639.1)
     - 9.90, 57.1, 577, +43.9, +13.6; 40,106 placed cells
     - passes
   * - ``top-16r``
     - ``top-16q`` with taps up to 260 ps before the aim, 20 tried, chains of up to four feed buffers
     - 619.4 (584.3 to 650.6)
     - not run (7,059 hold buffers against ``top-16q``'s 7,009)
     - not run

Notes on the trials:

- The slice clock feed took 11 to 98 ps off the mean arrival (``top-16f`` against ``top-16a``, ``top-16g``
  against ``top-16d``) and 25.6 ps off the release layout's (``top-16j``). Where no tap early enough lies near
  an outer slice, its pin comes late: 9 to 24 ps after the aim in ``top-16g`` and ``top-16h`` (taps 187 and 201
  um away), and slice 0's 54 ps after it in ``top-16l`` (275 um away).
- Copying clock gates shortened the gated branches but added 0.67 mW of clock network power
  (``top-16b`` against G2).
- The layout tool's own command for evening out a standing tree, tried on the global routes of ``top-16a`` and
  ``top-16d``, counts the slices' and gates' pins in its skew: it undid its round on the one and made every
  register 53 ps later on the other.
- In ``top-16l`` each slice's feed net counted as a leaf of the register tree with one flop (the slice) in the
  memory clock step, so memories 10 and 11, nearest the feed beside slice 2, were clocked from a first-level
  trunk net about 300 ps ahead of their arrival registers, and hold repair put 2,423 buffers on memory outputs
  (813 in ``top-15``). Commit ``68089eb`` counts no block pin as a flop; ``top-16q`` has 7,009 hold buffers
  (``top-16l`` 8,320, ``top-15`` 4,403) and 40,106 placed cells. The rest of the rise against ``top-15`` lies on
  the candidate inputs into the slices (2,356 hold buffers, from 1,337) and the memory inputs (842, from 370).
  Bringing every slice pin onto its aim (``top-16r``: slice 0 at 307.8 ps for an aim of 301.9 ps, against 356.0
  ps) did not lower it, so the aim at the slow corner is not the cause. A likely cause is that the feed's long
  wires scale less than the tree's cells towards the fast corner, where hold is timed; this was not looked
  into.
- With two gates (``top-16m``) the own power stays above the target (10.29 mW) and hold at sign-off is +4.1
  ps, under the target of +5; with five (``top-16n``) the mean arrival is 28 ps above ``top-16l``'s. Four gates
  (``top-16l``, ``top-16q``) are the only set tried that met every target of the top but its placed cells.

The equivalence failures: the scan reorder
-------------------------------------------

The set-up of the equivalence runs passes on the release layout, so the failures belonged to the trial layouts.
Trial G1 of ``8763b06``, whose 9.85 mW the run record "Release 1.1: the top's buffers and clock again" cites,
failed the same way (the same 68 registers), so that figure did not come from a layout that sign-off would
accept. G1's floorplan and placement databases pass; its tree-stage database fails. Run again from G1's
placement, the tree stage passes with the scan reorder left out and fails with it alone (memory clocks and
repair left in or out), so the fault lies in ``flow/scan_reorder.tcl``.

After the reorder the pin that joined the new last flop of a chain to the scan output was the first pin on the
old last flop's output net on the way to the port. Where that pin was a repair buffer or an inverter pair that
also fed the old last flop's functional loads, moving it handed those loads another flop's output. In the
release placement 5 of the top's 14 reordered chains (82, 86, 87, 88 and 93) end behind such cells. The release
layouts are equivalent, so none of those cells fed logic as well there; in the gated netlists some did (for the
netlist of ``8763b06`` the 68 failing registers all belong to the register slave, whose fabric chain 93 ends
behind an inverter pair). Commit ``5fc9c01`` moves the
port's own buffer instead (or the port where it has none). With it G1's tree-stage database, the layouts of
``top-16l``, ``top-16m`` and ``top-16q`` and the release run's pass the equivalence check. The slice's 20 chains join their port buffers straight
from the last flop, so the slice's layout is unchanged by the fix.

Result
------

Commit ``fdf38b2`` gates the dealer's group queue (192 registers), the loader's bag table (144) and the sweep
controller's batch and command scales and pools (72), which the power run of ``top-14`` shows loading in under
1% of cycles, and leaves the gatherer's record queue (16 registers, 0.014 mW) ungated, since its gate was hung
75 ps late on the tree in every trial that had it. With the slice clock feed of ``ffb8017`` and the reorder of ``5fc9c01``,
and the memory clock fix of ``68089eb``, trial ``top-16q`` met the own-power target (9.90 mW against 10.06),
with register skew 57.1 ps, mean latency 577.2 ps (target: release 1.0's 595 ps), setup +43.9 ps and hold
+13.6 ps. Its placed cells rose to 40,106, from 38,078, by the hold buffers above. The clean-checkout run of these commits is described in the run record
"Release 1.1: sign-off of both revisions from a clean checkout".

In the release run
------------------

The clean-checkout run of commit ``68089eb`` rebuilt the top exactly as trial ``top-16q`` (the same final DEF,
run ``top-16``). Sign-off of the base: the top's own cells 9.90 mW (target 10.06), register skew 57.1 ps, mean
latency 577.2 ps at the slow corner (release 1.0: 595 ps), setup +43.9 ps, hold +13.6 ps, 40,106 placed cells.
The ECO revision is again the base layout (its round reads +30.3 ps at 1250 ps, above its margin of 30 ps);
sign-off reads +26.8 ps setup and +13.6 ps hold on it at 1250 ps, and its own cells draw 10.28 mW (target
10.44). The flow's final report reads setup +46.0 ps and hold +13.6 ps on the base, 2.1 ps and 0 ps from
sign-off's.

.. list-table:: The top's own cells at 770 MHz by group (mW), ``make power-breakdown``'s script; the slices' feed buffers count with the clock tree
   :header-rows: 1

   * - Group
     - ``top-15`` (``3d4548e``)
     - ``top-16`` (``68089eb``)
     - ``top-16`` at 800 MHz (``top-eco-4``)
   * - Clock tree
     - 2.210 (832 cells)
     - 2.123 (816)
     - 2.201
   * - Memory clock feed buffers
     - 0.145
     - 0.192
     - 0.199
   * - Clock gates
     - 0.051
     - 0.054 (68 gates)
     - 0.056
   * - Registers, clock pins included
     - 3.699
     - 3.336
     - 3.460
   * - Combinational logic
     - 0.782
     - 0.741
     - 0.770
   * - Repair buffers
     - 3.051
     - 2.954
     - 3.067
   * - Hold buffers
     - 0.223 (4,403)
     - 0.331 (7,009)
     - 0.344
   * - Port buffers
     - 0.190
     - 0.173
     - 0.179
   * - Own standard cells
     - 10.351
     - 9.904
     - 10.276

The four gates took 0.36 mW off the registers; the tree drew 0.09 mW less, and the added hold buffers 0.11 mW
more.

Also read for this record
-------------------------

- The slice's timing views: each corner's view is written in a session of its own with only that corner's
  libraries (``Makefile``, target ``slice-views``; ``mk/eco_rounds.mk`` for the ECO slice; ``mk/handoff.mk``
  for the hand-off views). The fast view of the release run gives the first output's clock-to-output
  (``r_valid``) as 259.3 ps at the first entry of its table, the slow view as 500.5 ps, so the fast view does
  not carry the slow delays.
- The ECO top's ``frozen`` check was run again with sign-off command 1.6d on the layout of ``3d4548e``
  (``--only frozen``): it stops as before ("frozen.start is the final layout itself").
