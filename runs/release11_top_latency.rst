Release 1.1: the top's latency, the slices' clock pins and gated registers
===========================================================================

The release run of commit ``3d4548e`` (run record "Release 1.1: sign-off of both revisions from a clean
checkout") leaves the power of the top's own cells at 10.35 mW at 770 MHz against a target of 10.06 mW. The
one lever that reached the target, 424 more registers behind clock gates (commit ``8763b06``, trial G1 of the
run record "Release 1.1: the top's buffers and clock again"), made the top's register skew and latency miss
theirs. This record is the third attempt at that target: it looks for what sets the top's clock latency, tries
to win latency back so that gating fits, and checks the gated layouts with sign-off's equivalence check. No
change of it was taken into the release; the release's figures stay those of ``3d4548e``.

Every trial below ran in a scratch build folder with the committed flow of ``3d4548e`` and its release slice
(views and GDS of the clean-checkout run), at four threads, from the netlist and the stage that the table
names. The run table (``runs/runs.csv``) names them ``top-16a`` to ``top-16k``.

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
pins on the net (``top-16b``); the registers' mean arrival right after the tree was 519.1 ps. The gated branches of the history pairs are the other limit: each of their gates drives 256 registers
through five or six levels, so its clock pin needs 260 to 320 ps of lead on its registers (release layout:
257 ps at ``g_pair[7]``, whose gate is fed at 362 ps from a leaf net right under a third-level trunk net).

Trials
------

The slice clock feed of trials ``top-16f`` to ``top-16j`` takes the slices' clock pins off the net during the
tree and, after it, hangs each pin on the register tree through one to three feed buffers (``BUFx12f``,
``BUFx16f`` or ``BUFx24``), the first beside the tap's driver, the others spread along the way; of the tree's
nets of even polarity whose arrival lies up to 180 ps before the aim, the 12 nearest the pin are tried, and the
chain whose arrival at the pin comes nearest the aim is kept. The aim is the registers' mean arrival less the
slice's insertion delay (314 ps in ``top-16f`` and ``top-16g``, the view's 324.9 ps in ``top-16h``).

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
     - fails: 68 registers of the register slave (``u_ahb_regs``)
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
     - fails from the tree stage on: ``u_sweep_ctrl.bc_val_data[92]``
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

Notes on the trials:

- The slice clock feed took 11 to 98 ps off the mean arrival (``top-16f`` against ``top-16a``, ``top-16g``
  against ``top-16d``) and 25.6 ps off the release layout's (``top-16j``). In ``top-16g`` and ``top-16h`` the outer
  slices' taps lay 187 and 201 um from their pins, which came 9 to 24 ps after the aim.
- ``top-16g`` met the skew, latency and hold targets with two gates, but its layout is not equivalent to its
  netlist, and ``top-16f``, the one trial with a valid workload run below the power target (9.94 mW), misses
  the skew and latency targets (82.6 ps, 617 ps).
- Copying clock gates shortened the gated branches but added 0.67 mW of clock network power
  (``top-16b`` against G2).
- The layout tool's own command for evening out a standing tree, tried on the global routes of ``top-16a`` and
  ``top-16d``, counts the slices' and gates' pins in its skew: it undid its round on the one and made every
  register 53 ps later on the other.
- The set-up of the equivalence runs passes on the release layout, so the failures belong to the trial
  layouts. Trial G1 of ``8763b06``, whose 9.85 mW the pending list and the run record "Release 1.1: the top's
  buffers and clock again" cite, fails the same way (the same 68 registers), so that figure does not come from a
  layout that sign-off would accept. The failing registers differ between netlists and, for the two-gate
  netlist, between layouts of it (128 registers in ``top-16d``, one in ``top-16g``, where the tree stage's
  database already fails). The cause was not found: the layout step's timing repair rebuilds logic cones after
  the tree, and no trial's netlist was compared stage by stage before the tree.

Result
------

The own-power target of the top stays in the pending list after this third attempt. Its best sign-off figure on
a layout that sign-off accepts is still the release's 10.35 mW; the gated layouts that reach the target are not
equivalent to their netlists, and the one trial with a valid workload run below the target misses the skew and
latency targets. What limits it: 5.9 of the 10.35 mW are the registers and the tree, which only fewer clocked
registers lower, and a gated netlist moves the tree builder's balance so that the top's latency rises (42 ps at
sign-off in G2, 50 to 63 ps by the arrival measure in ``top-16a``, ``top-16d`` and ``top-16e``) unless the slices' clock pins are fed apart from the tree. The slice clock feed is a lever for a later
release, to be judged on layouts that pass the equivalence check; it is not in the flow.

Also read for this record
-------------------------

- The slice's timing views: each corner's view is written in a session of its own with only that corner's
  libraries (``Makefile``, target ``slice-views``; ``mk/eco_rounds.mk`` for the ECO slice; ``mk/handoff.mk``
  for the hand-off views). The fast view of the release run gives the first output's clock-to-output
  (``r_valid``) as 259.3 ps at the first entry of its table, the slow view as 500.5 ps, so the fast view does
  not carry the slow delays.
- The ECO top's ``frozen`` check was run again with sign-off command 1.6d on the release layout (``--only
  frozen``): it stops as before ("frozen.start is the final layout itself"), so the ``tool:`` row stays.
