Slice: first whole sign-off pass
================================

The routed slice of run slice-20 (8 lanes, die 113.18 x 203.58 um) was judged by a whole run of the sign-off
command at commit ``c18318b``, after the testbench's throughput check was scaled to the lane count. The earlier
whole run on the same layout had failed only on that check and on the checks that need the workload (power,
IR drop, gate-level simulation, coverage, mutants), plus the missing record file.

The verdict is SIGNOFF PASS, with 27 checks passed and frozen, antenna (the kit has no antenna rules),
rebuilt, levels, goals and faults not applicable. The run was made with --record, which wrote
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (slice-20 run)
     - This run
   * - Verdict
     - FAIL (workload check, knock-on checks, record)
     - PASS
   * - Setup slack, worst corner
     - +43.6 ps
     - +43.6 ps
   * - Hold slack, worst corner
     - +3.8 ps
     - +3.8 ps
   * - Static IR drop (limit 0.8%)
     - not run
     - 0.475% (3.3 mV)
   * - Power on the workload
     - not run
     - 29.4 mW
   * - Mutants, all and control
     - not run
     - passed (28 of 30, 18 of 20 in the function runs)
   * - Router violations, DRC, LVS
     - 0, clean, pass
     - 0, clean, pass

The fast-corner hold margin of 3.8 ps is small. Flat timing across the hierarchy has not been run, and it may
read a few picoseconds worse than the slice alone.

Second whole run
----------------

The top's first whole run failed its ``levels`` check, because the slice's pass had judged an earlier copy
of the slice GDS than the one the top merged. ``make signoff-slice`` at commit ``5a508e1`` ran the whole
sign-off again on the slice's current final files (same layout, run slice-20; the bench's resets run now
starts from a random state). The verdict is SIGNOFF PASS with 28 checks passed, ``record`` among them, and
frozen, antenna, rebuilt, levels, goals and faults not applicable. The figures equal the first run's: setup
+43.6 ps, hold +3.8 ps, 29.4 mW on the workload, 38,449 synthesized cells, core 22,362 um2. The run took
24 minutes at ``-j 4``; mutants, DRC, gate-level simulation and the drop analysis ran longest.
