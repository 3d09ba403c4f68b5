Top: whole sign-off runs
========================

Both runs judged the routed top of run ``top-11`` with the slices by their views (LEF, and Liberty for the
slow, typical and fast corners), in both modes (``func``, ``shift``) at the slow and fast corners.

First run
---------

The first whole run, at commit ``861e957``'s layout, gave SIGNOFF FAIL with 26 checks passed and four
failed:

.. code-block:: text

   FAIL  structure    fail constant_output: ahb_hreadyout, ahb_hresp
                      fail unread_input: ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
   ERROR ir           error drop/VSS: power.sources: ['M9', 44.0, 329.0] lies on no wire of VSS
   FAIL  levels       fail attnpool_slice: no run of its own has judged this GDS
   ERROR record       error run: runs/signoff.csv has no row for attnpool

- ``structure``: the register slave ties ``ahb_hreadyout`` and ``ahb_hresp`` (no wait states, always
  OKAY) and has no use for the byte address bits or ``ahb_htrans[0]``, as the interface contract says. They
  are listed under ``[[allow]]`` with that reason.
- ``ir``: each rail's M9 straps end at that rail's last M8 crossing, so the VSS straps stop 6.25 um lower
  than the VDD straps, and the top row of VSS source points reached past them. The points are now read off
  the straps after the grid is built (60 of 2,205 dropped). The rebuilt top was identical to ``top-11``
  (same DEF, netlist and SPEF).
- ``levels``: the slice's pass had judged an earlier copy of its GDS. The slice's whole run was repeated on
  the current files (SIGNOFF PASS; run record "Slice: first whole sign-off pass", section "Second whole
  run").
- ``record``: the second run was made with ``--record``.

Second run
----------

The second whole run, at commit ``5bb4a8a``, gave **SIGNOFF PASS** with 29 checks passed, and frozen,
antenna (the kit has no antenna rules), rebuilt, faults and record (written by this run, not compared) not
applicable. It took 68 minutes at ``-j 4``, set by DRC, which ran alongside the other checks for all of that time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +18.0 ps
   * - Hold slack, worst mode and corner
     - +8.7 ps
   * - Clock latency, skew, port skew (top registers)
     - 551 ps, 68 ps, 31.5 ps
   * - Clock slew at registers, typical corner
     - 36.0 ps (limit 60)
   * - Static IR drop (limit 1.7%)
     - 0.766% (5.4 mV), fed at 1,155 VDD and 990 VSS points under the bumps
   * - Power on the workload
     - 208.7 mW, of which 193.1 mW in the memories and slices (each slice at the 29.4 mW of its own run)
   * - Cells
     - 21,642 synthesized, 77,145 placed; 175,332 over all levels
   * - Mutants
     - passed (27 of 30, 20 of 20 in the function runs)
   * - DRC, LVS, router
     - DRC clean on 378 of the die's 1,890 windows, which the command draws; LVS pass; 0 router violations

The sign-off command's DRC runs on a drawn sample of the die's windows, here 20% of them; the rest of the
top's GDS was not checked by DRC in this run. Markers in the rules that the kit's stock blocks break too are
counted but not judged. The memory views are typical-only, so timing through the
memories, their power and the drop are estimates.

The project's own checks on the same layout, run from ``make signoff``: flat timing passes at every mode and
corner (func +17.6 ps setup slow, +7.9 ps hold fast), the scan shift passes on all 94 chains, the four-state
reset check passes at both levels, the target checks pass, and each check's self-test fails on its bad input.
