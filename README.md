# Girvan-AttnPool

Girvan-AttnPool is the target-attention pooling unit of a recommendation accelerator's compute tile. For
every candidate query it computes a softmax-weighted sum of a user's behaviour history in each of up to four
bags and returns one BF16 vector of 64 dimensions per bag. It is implemented in ASAP7 as a top level,
`attnpool`, with 16 history memories, and a slice partition, `attnpool_slice`, hardened once and placed
four times, each slice with four memories of its own. The base revision targets 770 MHz and a later timing
ECO raises it to 800 MHz.

![Routed top level, run top-13: four slices in the north row and the sixteen history memories in the south row, with the routing up to M4. The buses on M5 to M7, which cover the memory row, are not drawn.](doc/images/attnpool_routed.png)

## Targets and measured results

The base revision at 770 MHz is **signed off**: both levels are routed to GDS, and the sign-off command's
whole run gives SIGNOFF PASS on the slice partition (commit `5a508e1`) and on the top (commit `5bb4a8a`, run
top-11), in both modes at the slow and fast corners. The ECO revision at 800 MHz is not started. The table
gives the specification's targets against the latest measurement, with the commit and run that gave each.
Run records are in `runs/`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, base revision | 770 MHz (1298.7 ps) at SS, 0.63 V, 100 C | Slice: setup +43.6 ps, hold +3.8 ps over all corners, sign-off timing checks pass | `326823b`, slice-20 |
| | | Top (slices by their views): setup +18.0 ps, hold +8.7 ps, register skew 68 ps, port skew 31.5 ps | `5bb4a8a`, top-11 |
| | | Flat across both levels: setup +17.6 ps, hold +7.9 ps (func); +551.1 and +7.9 ps (shift) | `861e957`, top-11 |
| Core clock, ECO revision | 800 MHz (1250 ps) | Not started | |
| Throughput, scaled to 16 lanes | at most 1,050 cycles per 256-row sweep | 2,048 cycles at 8 lanes, 1,024 scaled | `ab824b7`, bench run +test=workload |
| Value lanes | 8 or 16, nearest 28,000 cells per slice | 8 (52,582 cells at 16 lanes, 45,276 at 8 at first synthesis) | `3379963`, slice first synthesis |
| Slice cells | planned 28,000, ceiling 56,000 | 38,449 synthesized, 51,168 routed with scan, tree and hold buffers | `326823b`, slice-20 |
| Top cells | planned 17,000, ceiling 34,000 | 21,642 synthesized; 77,145 routed, of which 54,809 are repair buffers | `861e957`, top-11 |
| Memories | 16 x 256x128 at the top, 4 x 64x256 per slice | 32 placed | `861e957`, top-11 |
| Slice utilization | 53% at the start | 52.6% at the scan netlist, 60.2% routed, as the specification defines it | `326823b`, slice-20 |
| Channels between slices | at most 12 um | 11.232 um | `861e957`, top-11 |
| Top outline | about 1.5:1 | die 537.03 x 341.28 um (183,277 um2), 1.574:1 | `861e957`, top-11 |
| SLVT share | at most 25% per level | slice 3.3%, top 16.4% (routed) | slice-20, top-11 |
| Bench coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; slice 28/30 and 18/20, top 27/30 and 20/20 | `ab824b7`, CI |
| Static IR drop | slice 0.8%, top 1.7% | slice 0.475% on the workload (29.4 mW); top 0.766% (208.7 mW with the slices) | `5a508e1`, `5bb4a8a`, sign-off runs |
| Sign-off | SIGNOFF PASS at each level | slice: PASS, 28 checks; top: PASS, 29 checks | `5a508e1`, `5bb4a8a`, sign-off runs |
| Scan | chains of at most about 800 flops, one domain each | slice 20 x 548 or 549; top 13 x 751 or 752 and 1 x 189; shift simulation passes on all 94 chains | `44a5d3a`, top-11 |
| DRC, LVS, router | clean | slice and top: 0 router violations, LVS pass; DRC clean on the windows the command draws (51 of the slice's 252, 378 of the top's 1,890), leaving aside the rules that the kit's stock blocks break too | `5bb4a8a`, sign-off runs |

Outlines, for the RTL freeze candidate below:

| Level | Die (um) | Core (um) | Core area | Utilization that sized it |
|---|---|---|---|---|
| `attnpool_slice` | 113.184 x 203.580 (23,042 um2) | 111.024 x 201.420 | 22,362 um2 | 53% of the free area (52.6% measured at the scan netlist) |
| `attnpool` | 537.030 x 341.280 (183,277 um2) | 534.870 x 339.120 | 181,385 um2 | set by the slice row and the memory row; 8.8% of the free area at the scan netlist, 18.6% routed |

The RTL proposed for freeze is commit `255b6ac`, the last change to `rtl/`.

## Status

Closed:

- The slice partition: routed to GDS with its hand-off views (LEF, and Liberty for the slow, typical and fast
  corners, each written in a session of its own), and a whole sign-off run with SIGNOFF PASS (run record
  "Slice: first whole sign-off pass").
- The top level: clock tree (memories on the register tree, balanced against the slices' insertion delay),
  routing with 0 violations and GDS (run record "Top: clock tree, routing and GDS"), and a whole sign-off run
  with SIGNOFF PASS (run record "Top: whole sign-off runs").
- The project's own checks on both final layouts, in `make signoff`: flat timing across the hierarchy, the
  scan shift simulation through every chain, the four-state reset check, the target checks and the clock
  reports, each with a self-test that fails on a bad input.

Open, listed with its figure in `signoff/pending`:

- The ECO revision at 800 MHz. Flat timing of the base layout at 1250 ps misses setup by 15.4 ps.

Known limits of what was run: the sign-off command's DRC checks a drawn sample of each level's windows (20% in
the passing runs) and does not judge the rules that the kit's stock blocks break too; the memories have typical-only views, so timing through them, their power and the drop are
estimates; the top's 77,145 placed cells are 4.5 times the plan's 17,000, mostly repair buffers on a die
that is 63% macros (sign-off holds the synthesized count, 21,642, to the ceiling).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the shared package `attnpool_pkg` |
| `models/` | Simulation models of the memory macros and of the kit cells that the RTL instantiates |
| `tb/` | Reference model, self-checking testbench of the top level and the reset-state benches |
| `tests/` | Unit benches, the model cross-check, and the cases of the project's checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout settings by stage and Tcl hooks: floorplan, memories, pins, power grid and bump points, scan, clock tree, reports |
| `scripts/`, `mk/` | The project's checks (floorplan, targets, scan shift) and the make fragments for CI, sign-off and the checks |
| `tools/` | Commands and scripts of the team's synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, with the locked limits and the pending list |
| `doc/` | Specification, interface, verification plan, design review and integration notes |
| `runs/` | Run table and run records |

## Tools

The project needs the `signoff` command, which is the project's sign-off, Verilator, Yosys, OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`, KLayout, Python 3, and the team's synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with their versions.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and mutant checks on both
levels, the four-state reset check, the slice flow through global placement with an equivalence proof of its
netlist, the early constraint checks of both levels, the floorplan check and the self-tests of the floorplan,
reset and target checks.

`make signoff` builds every layout result from the committed files (`make layout`: the slice to GDS and its
views, then the top to GDS), runs the sign-off command's whole run on the slice and then on the top, and then
the project's own checks. Only SIGNOFF PASS counts as signed off. In the passing runs the sign-off command took
24 minutes on the slice and 68 on the top at `-j 4`, and the project's checks about 16 minutes.

Other targets: `make slice-synth`, `make slice-place`, `make slice-cts`, `make slice-final`, `make slice-views`,
`make top-synth`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make flat-timing`,
`make scan-shift`, `make fourstate-reset`, `make check-targets`, `make slice-clocks`, `make top-clocks`. Each
stage is redone when the content of its scripts and settings changes. The build folder is `build/`.
