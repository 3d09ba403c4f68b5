# Girvan-AttnPool

Girvan-AttnPool is the target-attention pooling unit of a recommendation accelerator's compute tile. For
every candidate query it computes a softmax-weighted sum of a user's behaviour history in each of up to four
bags and returns one BF16 vector of 64 dimensions per bag. It is implemented in ASAP7 as a top level,
`attnpool`, with 16 history memories, and a slice partition, `attnpool_slice`, hardened once and placed
four times, each slice with four memories of its own. The base revision runs at 770 MHz, and a timing ECO on
the routed base raises it to 800 MHz.

![Routed top level, run top-13: four slices in the north row and the sixteen history memories in the south row, with the routing up to M4. The buses on M5 to M7, which cover the memory row, are not drawn.](doc/images/attnpool_routed.png)

## Release 1.0

Release 1.0 holds both revisions of both levels: the base at 770 MHz (`attnpool_slice`, `attnpool`) and the
timing ECO at 800 MHz (`attnpool_slice_eco`, `attnpool_eco`). From a clean checkout, `make signoff` rebuilt
all four layouts and passed every project check of both revisions, and the sign-off command's whole runs give
SIGNOFF PASS on all four configurations. Each configuration was also run with `--release`, and all four give
SIGNOFF PASS under the release bars (29, 30, 30 and 31 checks). The figures come from commits `33b1d45` (base)
and `d1f7f9b` (ECO). One target stays open, the slice's hold buffers (2,235 against under 2,000), and stands
in `signoff/pending` with its figure.

## Targets and measured results

The table gives the specification's targets against the measurements of the release run, with the commit
and run that gave each. Run records are in `runs/`; `runs/signoff.csv` holds the sign-off command's figures
of the release run.

| Target | Specification | Base revision, 770 MHz | ECO revision, 800 MHz |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice: PASS, 28 checks; top: PASS, 29 checks (`33b1d45`, release run) | slice: PASS, 29 checks; top: PASS, 30 checks (`d1f7f9b`, release run) |
| Core clock, slice | 1298.7 ps, 1250 ps; slow and fast corners, both modes | setup +57.9 ps, hold +10.5 ps (slice-21) | setup +27.0 ps, hold +10.5 ps (slice-eco-1) |
| Core clock, top (slices by their views) | same | setup +57.7 ps, hold +1.9 ps; register skew 194 ps, port skew 41.5 ps (top-13) | setup +40.6 ps, hold +1.9 ps; register skew 194 ps, port skew 41.5 ps (top-eco-1) |
| Flat timing across both levels | no negative slack, every mode and corner | func: setup +47.6 ps, hold +6.1 ps; shift: +869.5 and +6.1 ps | func: setup +20.1 ps, hold +8.0 ps; shift: +820.8 and +8.0 ps |
| ECO changes | at most 3% of instances touched per level, moves of at most 5 um | | slice: 37 of 46,210 (0.08%), threshold swaps; top: 1 of 41,812, one delay cell added; largest move 0 um |
| SLVT share | at most 25% per level | slice 3.8%, top 2.6% | slice 3.8%, top 2.6% |
| Static IR drop | slice 0.8%, top 1.7% | slice 0.381% (29.4 mW); top 0.757% (204.6 mW with the slices) | slice 0.396% (30.2 mW); top 0.780% (209.6 mW with the slices) |
| Throughput, scaled to 16 lanes | at most 1,050 cycles per 256-row sweep | 2,048 cycles at 8 lanes, 1,024 scaled (bench, both revisions' RTL) | same RTL |
| Slice cells | planned 28,000, ceiling 56,000 | 38,449 synthesized, 46,206 placed | 46,206 placed |
| Top cells | planned 17,000, ceiling 34,000 | 21,635 synthesized, 41,792 placed (1.93 times) | 41,793 placed |
| Slice hold buffers | under 2,000 | 2,235, open (see Status) | same |
| Memories | 16 x 256x128 at the top, 4 x 64x256 per slice | 32 placed | same |
| Slice utilization | 53% at the start | 52.6% at the scan netlist, 57.2% routed | same |
| Channels between slices | at most 12 um | 11.232 um | same |
| Top outline | about 1.5:1; die area goals 23,050 and 183,300 um2 | top 537.03 x 341.28 um (183,278 um2, 1.574:1); slice 23,042 um2 | same |
| Bench coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; slice 28/30 and 18/20, top 27/30 and 20/20 | same RTL and bench |
| Scan | chains of at most about 800 flops, one domain each | slice 20 x 548 or 549; top 13 x 751 or 752 and 1 x 189; shift simulation passes on all 94 chains | passes on all 94 chains |
| DRC, LVS, router | clean | 0 router violations, LVS pass; DRC clean on the windows the command draws (51 of the slice's 252, 378 of the top's 1,890) | same, DRC clean on 378 of the top's 1,890 windows |

Base figures come from the release run of commit `33b1d45` and ECO figures from that of `d1f7f9b`
(run record "Release 1.0: sign-off of both revisions from a clean checkout"); flat timing, scan, four-state,
ECO counts and target checks from the same clean checkout's `make signoff`. Timing through the memories,
their power and the drop rest on typical-only memory views and are estimates.

Outlines, frozen with the RTL:

| Level | Die (um) | Core (um) | Core area | Utilization that sized it |
|---|---|---|---|---|
| `attnpool_slice` | 113.184 x 203.580 (23,042 um2) | 111.024 x 201.420 | 22,362 um2 | 53% of the free area (52.6% measured at the scan netlist) |
| `attnpool` | 537.030 x 341.280 (183,278 um2) | 534.870 x 339.120 | 181,385 um2 | set by the slice row and the memory row |

## Freeze points

- RTL: frozen at commit `255b6ac`, the last change to `rtl/`. A later RTL change needs a reason from a report, a
  review finding or a failing test, named in its commit message.
- Base layout: commit `84c8738` is the first whose `make layout` rebuilds the base databases that the ECO starts
  from (runs slice-21 and top-13). From it on, floorplan, macros, pins, power grid and clock tree are frozen;
  later commits add the ECO rounds in `eco/` and leave the base's scripts as they are.

## Status

Closed:

- Both levels of both revisions: routed to GDS from committed files, and signed off as above. The ECO is
  two rounds of scripts in `eco/`, one a level, on the frozen base's routed databases: 37 threshold swaps in
  the slice, one delay cell at the top (run record "Timing ECO, round 1: threshold swaps at 800 MHz").
- The base's buffers, broken down by stage, net class and repair, and cut at their causes: the router's
  crosstalk buffering on nets into the slices turned off, the memories clocked 70 ps ahead of their
  registers, and the slice's scan chains reordered by clock leaf after the tree. The top fell from 77,145 to
  41,792 placed cells and the slice's hold buffers from 7,202 to 2,235 (run record "Base: repair and hold
  buffers cut at their causes").
- The project's own checks of both revisions in `make signoff`: flat timing across the hierarchy, the scan
  shift simulation through every chain, the four-state reset check on RTL and on the final netlists, the ECO
  counts and equivalence proofs, the target checks and the clock reports, each with a self-test that fails on
  a bad input.
- Hand-off views of both revisions (`make handoff`): GDS, netlist, SPEF, SDC by mode, and LEF and Liberty at
  the slow, typical and fast corners for both levels (integration notes).

Open, listed with its figure in `signoff/pending`:

- Slice hold buffers: 2,235 against the target of under 2,000, after three attempts (HB delay cells, scan
  chains by clock leaf, memories clocked early). 1,024 of them sit on the 256 `q_data` inputs, whose
  registers are clocked after the port budgets' reference register.

Known limits of what was run: the sign-off command's DRC checks a drawn sample of each level's windows (20%)
and does not judge the rules that the kit's stock blocks break too; the memories have typical-only views, so
timing through them, their power and the drop are estimates; ASAP7 has one extraction rules file, so the
SPEF of each corner holds the same parasitics; the top's clock skew between registers is 194 ps at the slow
corner (port registers within 41.5 ps of the mean), and its worst hold slack, +1.9 ps, is a scan hop behind one
of the history buffer's clock gates; the router picks the `HB1xp67` delay cell as its port buffer, since it is
the smallest buffer that the layout may use. No glitch-noise (crosstalk) analysis runs on either level, and the
router's own crosstalk buffering is on in the slice and off at the top (integration notes, section "Crosstalk
noise"). Sign-off's comparison of the slice's RTL with its netlist leaves 511 of 33,968 compare points, all
multiplier products or their sums, to 20,000 random cycles. Our own proof covers them at the slice's outputs
and memory pins on its synthesized and final netlists, but not register by register and not from an
independent reading of the RTL (*Verification*, section "RTL against netlist").

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the shared package `attnpool_pkg` |
| `models/` | Simulation models of the memory macros and of the kit cells that the RTL instantiates |
| `tb/` | Reference model, self-checking testbench of the top level and the reset-state benches |
| `tests/` | Unit benches, the model cross-check, and the cases of the project's checks |
| `constraints/` | SDC by level, mode (`func`, `shift`) and revision |
| `flow/` | Layout settings by stage and Tcl hooks: floorplan, memories, pins, power grid and bump points, scan, clock tree, reports, hand-off views |
| `eco/` | The timing ECO's rounds, scripts on each level's routed database |
| `scripts/`, `mk/` | The project's checks (floorplan, targets, scan shift, ECO counts) and the make fragments for CI, sign-off, the ECO, hand-off and the checks |
| `tools/` | Commands and scripts of the team's synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations of both revisions, with the locked limits and the pending list |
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

`make layout` builds every layout from the committed files: the slice to GDS and its views, the top to GDS,
then the ECO rounds on both (`make slice-eco`, `make slice-eco-views`, `make top-eco`). `make signoff` builds
them and runs the project's checks of both revisions, then the sign-off command's whole run on
`attnpool_slice`, `attnpool`, `attnpool_slice_eco` and `attnpool_eco`. `SIGNOFF_FLAGS=--record` writes each
run's figures to `runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars; the command takes
the two in runs of their own. Only SIGNOFF PASS counts as signed off. `make handoff` writes the hand-off
views of both revisions into `build/handoff/` (see the integration notes).

Measured times on this machine: `make layout` 6.3 minutes from a clean checkout; the project's checks of
both revisions 34 minutes; the sign-off command's whole runs at `-j 5` took 25 minutes on each slice
configuration and 58 minutes on the base top, set by DRC.

Other targets: `make slice-synth`, `make slice-place`, `make slice-cts`, `make slice-final`, `make slice-views`,
`make top-synth`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make flat-timing`,
`make flat-timing-eco`, `make scan-shift`, `make scan-shift-eco`, `make fourstate-reset`,
`make fourstate-reset-netlists`, `make fourstate-reset-eco`, `make eco-counts`, `make slice-eco-equivalence`,
`make top-eco-equivalence`, `make check-targets`, `make slice-clocks`, `make top-clocks`, `make cell-table`,
`make images`. Each stage is redone when the content of its scripts and settings changes. The build folder is
`build/`.
