# Girvan-AttnPool

Girvan-AttnPool is the target-attention pooling unit of a recommendation accelerator's compute tile. For
every candidate query it computes a softmax-weighted sum of a user's behaviour history in each of up to four
bags and returns one BF16 vector of 64 dimensions per bag. It is implemented in ASAP7 as a top level,
`attnpool`, with 16 history memories, and a slice partition, `attnpool_slice`, hardened once and placed
four times, each slice with four memories of its own. The base revision runs at 770 MHz, and a timing ECO on
the routed base raises it to 800 MHz.

![Routed top level, run top-16 of release 1.1: four slices in the north row and the sixteen history memories in the south row, with the routing up to M4. The buses on M5 to M7, which cover the memory row, are not drawn.](doc/images/attnpool_routed.png)

## Releases

**Release 1.1** (this version) lowers the power of both revisions and mends the top's clock tree. Each
memory's clock is gated by its select, the pipeline registers of the key and value paths are gated by their
stages' valid flags, and four groups of the top's registers that load seldom are gated by their load enables.
The memories' clocks are fed from beside their taps, the slices' clock pins are fed from the top's register
tree after it is built, the top's tree is built with a skew bound and its early gated branches are trimmed
after global route, the top's estimates follow the extraction rules from the tree on, its scan chains follow
the clock leaves, port buffers are of the kit's buffer family, and the slice's inputs count hold from 24 ps.
A clean checkout of commit `68089eb` rebuilt all four layouts with `make signoff SIGNOFF_FLAGS=--record` in 99
minutes, and 24 of its 25 steps passed: SIGNOFF PASS on `attnpool_slice`, `attnpool` and
`attnpool_slice_eco`, and every project check of both revisions (run record "Release 1.1: sign-off of both
revisions from a clean checkout"). The top met 800 MHz without any change, so its ECO revision is the base
layout, and the sign-off command's frozen check stops on a revision equal to its frozen start: `attnpool_eco`
passes its other 29 checks and gives SIGNOFF OPEN on that one item, a `tool:` row in `signoff/pending`, with the
project's ECO counts and ECO equivalence checks standing in. With `--release` from that clone,
`attnpool_slice`, `attnpool_slice_eco` and `attnpool` give SIGNOFF PASS (29, 30 and 30 checks); `attnpool_eco` was not run
so, since the release bars allow nothing open. One target stays open in `signoff/pending` with its figure: the
top's placed cells (1.86 times synthesis). The second release run (commit `3d4548e`) and the first (`bdb5245`)
are described in the same run record.

**Release 1.0** is commit `06c03ee`, with its figures from the clean-checkout runs of `33b1d45` (base) and
`d1f7f9b` (ECO). `make signoff` at that commit rebuilds it.

## Targets and measured results

The table gives the specification's and the release's targets against the sign-off figures of each
release's clean-checkout run. Release 1.0's figures are from runs slice-21 and top-13 (commit `33b1d45`) and
slice-eco-1 and top-eco-1 (`d1f7f9b`); release 1.1's from runs slice-24, top-16, slice-eco-4 and top-eco-4
(commit `68089eb`, run record "Release 1.1: sign-off of both revisions from a clean checkout"). Power is that
of the locked workload. `runs/signoff.csv` holds the sign-off command's figures of the 1.1 runs.

| Figure | Target | Release 1.0, base / ECO | Release 1.1, base / ECO |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS on all four configurations | PASS on three; `attnpool_eco` open on its frozen check alone (`tool:` row) |
| Power, slice | 1.1: at most 25.0 / 25.7 mW | 29.43 / 30.24 mW | 20.33 / 20.79 mW |
| Power, block (four slices and the top) | 1.1: at most 173.9 / 178.1 mW | 204.63 / 209.56 mW | 137.19 / 139.54 mW |
| Power of the slice's own standard cells | 1.1: at most 11.28 / 11.71 mW | 12.53 / 13.01 mW | 10.86 / 11.28 mW |
| Power of the top's own standard cells | 1.1: at most 10.06 / 10.44 mW | 11.18 / 11.60 mW | 9.90 / 10.28 mW |
| Core clock, slice | 1298.7 ps, 1250 ps; slow and fast corners, both modes | setup +57.9 / +27.0 ps, hold +10.5 / +10.5 ps | setup +38.8 / +26.2 ps, hold +11.2 / +11.2 ps |
| Core clock, top (slices by their views) | same; 1.1: hold at least +5 ps | setup +57.7 / +40.6 ps, hold +1.9 / +1.9 ps | setup +43.9 / +26.8 ps, hold +13.6 / +13.6 ps; port skew 27.3 ps |
| Register skew and latency, slow corner | 1.1: top skew at most 80 ps and latency at most 1.0's; slice skew at most 60 ps | top 194 ps, 595 ps; slice 60 ps, 428 ps | top 57.1 ps, 577 ps; slice 24.5 ps, 322 ps |
| Flat timing across both levels | no negative slack, every mode and corner | func: setup +47.6 / +20.1 ps, hold +6.1 / +8.0 ps | func: setup +27.7 / +16.7 ps, hold +11.4 / +11.4 ps; shift: hold +11.4 ps |
| Top placed cells | 1.1: at most 1.5 times synthesis | 41,792 for 21,635 (1.93) | 40,106 for 21,540 (1.86), open |
| Slice hold buffers | under 2,000 | 2,235, open | 1,523 |
| Port buffers | 1.1: the kit's buffer family, sized for the load | `HB1xp67` delay cells | `BUFx2` on every port, since each drives at most four pins (the rule takes `BUFx3` to `BUFx6f` for more): slice 512, top 1,044 |
| ECO changes | at most 3% of instances per level, moves of at most 5 um | slice 37 (0.08%), top 1 (one delay cell); 0 um | slice 183 (0.40%) threshold swaps, top none; 0 um |
| SLVT share | at most 25% per level | slice 3.8%, top 2.6% (ECO) | slice 4.75% / 4.96%, top 1.52% / 1.52% |
| Static IR drop | slice 0.8%, top 1.7% | slice 0.381% / 0.396%, top 0.757% / 0.780% | slice 0.295% / 0.307%, top 0.561% / 0.577% |
| Throughput, scaled to 16 lanes | at most 1,050 cycles per 256-row sweep | 1,024 (2,048 at 8 lanes) | same |
| Slice cells | planned 28,000, ceiling 56,000 | 38,449 synthesized, 46,206 placed | 38,382 synthesized, 45,555 placed |
| Bench coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; slice 28/30 and 18/20, top 27/30 and 20/20 | 100% and 100%; slice 28/30 and 18/20, top 26/30 and 20/20 |
| Scan | chains of at most about 800 flops, one domain each | shift simulation passes on all 94 chains | same chains; passes on all 94 in both revisions |
| DRC, LVS, router | clean | 0 router violations, LVS pass, DRC clean on the drawn windows | same |
| Top outline | about 1.5:1; die area goals 23,050 and 183,300 um2 | top 537.03 x 341.28 um (1.574:1); slice 23,042 um2 | unchanged |

The own standard cells are a level's power less its memories and slices. The 1.1 targets are release 1.0's
figures less 15% for power and less 10% for the own cells. Timing through the memories, their power and the
drop rest on typical-only memory views and are estimates, and most of the power saved by the memory clock
gates rests on those views charging an unselected memory's clock on every edge (run record "Release 1.0:
power by group of cells", section "Gating the memory clocks").

Outlines, frozen with the RTL and unchanged since release 1.0:

| Level | Die (um) | Core (um) | Core area | Utilization that sized it |
|---|---|---|---|---|
| `attnpool_slice` | 113.184 x 203.580 (23,042 um2) | 111.024 x 201.420 | 22,362 um2 | 53% of the free area (52.4% measured at the scan netlist) |
| `attnpool` | 537.030 x 341.280 (183,278 um2) | 534.870 x 339.120 | 181,385 um2 | set by the slice row and the memory row |

## Freeze points

- RTL: frozen at commit `255b6ac` for release 1.0. Release 1.1 changed it three times, each for a reason from a
  power breakdown: each memory's clock gated by its select (`3876c07`), the key and value pipelines' data
  registers gated by their stages' valid flags (`2ddbe60`), and four groups of the top's registers that load in
  under 1% of cycles gated by their load enables (`fdf38b2`). Each passed the locked bench, coverage, mutants
  and the four-state reset check. `fdf38b2` takes four of the five groups of `8763b06`, which `3d4548e` had taken
  back because the top's tree came out late and skewed with it; the slice clock feed of `ffb8017` mends that
  (run record "Release 1.1: the top's latency, the slices' clock pins and gated registers").
- Base layout: commit `68089eb` builds release 1.1's base (runs slice-24 and top-16), from which the ECO
  rounds in `eco/` start; `84c8738` did so for release 1.0. Pins, pin order, outline, macros and their
  places, the supply grid and the bump points are those of release 1.0.

## Status

Closed in release 1.1:

- Power: the slice draws 20.33 mW at 770 MHz against 29.43 mW, and the block 137.19 mW against 204.63 mW
  (139.54 against 209.56 mW at 800 MHz). The top's own cells draw 9.90 and 10.28 mW against targets of 10.06
  and 10.44 mW (pending row closed). The power breakdown of the 1.0 runs, the three largest items that no
  timing or function needs, and the saving of each lever are in the run records "Release 1.0: power by group
  of cells", "Release 1.1: power, buffers and the top's clock tree", "Release 1.1: the top's buffers and
  clock again" and "Release 1.1: the top's latency, the slices' clock pins and gated registers".
- The top's clock tree: the causes of release 1.0's 194 ps skew (memory clock buffers on weak trunk nets,
  early gated branches) and of the flow's disagreement with sign-off on hold (the router's extraction reads
  14% more capacitance) are in the run record "Top: clock skew and flow timing against sign-off".
  The top's register skew fell from 194 to 57.1 ps and its mean latency from 595 to 577 ps; its worst hold
  slack at sign-off is +13.6 ps in both revisions, against +1.9 ps. Early gated branches get a delay cell
  after global route, and the slices' clock pins, whose insertion delay had set the latency of the whole tree,
  are fed from the register tree after it is built.
- Slice hold buffers: 1,523, under the target of 2,000 (pending row closed).
- Port buffers: `BUFx2`, sized by fanout after placement and held; the ECO rounds may change their
  threshold voltage.
- The top's hold buffers: 7,009, from 9,251 in the first release run, since its estimates follow the
  extraction rules from the tree on and its scan chains follow the clock leaves (4,403 before the slice clock
  feed; see the pending row on placed cells).
- Flow timing against sign-off at the top: the flow's final report reads setup 2.1 ps above sign-off and hold
  equal to it in run top-16 (the release's aim: within 3 ps).
- Two faults of the flow found with sign-off's equivalence check and mended: the scan reorder could hand a
  flop's functional loads to another flop (`5fc9c01`; release layouts before it were equivalent), and the
  memory clock step took a slice's clock feed for a register leaf (`68089eb`).
- The project's own checks of both revisions, each with its self-test, in `make signoff`.
- Hand-off views of both revisions (`make handoff`), with release 1.1's figures in the integration notes.

Open, listed with its figure and cause in `signoff/pending`:

- Top placed cells: 40,106 for 21,540 synthesized (1.86 times, target at most 1.5; 1.76 times in the second
  release run, before the gating and the slice clock feed). Setup buffers from timing-driven placement (9,510)
  on the nets across the 537 um die and hold buffers (7,009) make up most of it; the attempts are in the run
  records "Release 1.1: the top's buffers and clock again" and "Release 1.1: the top's latency, the slices'
  clock pins and gated registers".
- `attnpool_eco`'s frozen check: the top met 800 MHz without any change (+26.8 ps of setup at 1250 ps), and the
  sign-off command stops on a revision whose layout is its frozen start, also in version 1.6d of the command.
  This is a `tool:` row; the ECO counts (0 touched, 0 um moved) and the ECO equivalence check stand in.

Known limits of what was run: the sign-off command's DRC checks a drawn sample of each level's windows (20%)
and does not judge the rules that the kit's stock blocks break too; the memories have typical-only views, so
timing through them, their power and the drop are estimates; ASAP7 has one extraction rules file, so the
SPEF of each corner holds the same parasitics. No glitch-noise (crosstalk) analysis runs on either level,
and the router's own crosstalk buffering is on in the slice and off at the top (integration notes, section
"Crosstalk noise"). Sign-off's comparison of the slice's RTL with its netlist leaves 543 of 33,973 compare
points, all multiplier products or their sums, to 20,000 random cycles in release 1.1 (511 of 33,968 in
1.0); the top's is a full proof. Our own proof covers those points at the slice's outputs and memory pins, but
not register by register and not from an independent reading of the RTL (*Verification*, section "RTL
against netlist"). The flow times its repairs on the router's extraction, which reads more capacitance than
sign-off's, so margins in the flow (12 ps of hold and 20 ps of setup at the top) stand in for timing on
sign-off's extraction. At the top the flow's final report reads setup 2.1 ps above sign-off and hold equal to
it in run top-16. The key-side unit bench passes; the value-side unit bench (`tests/unit/slice_value`)
fails its eight 16-lane cases, as it did at release 1.0, because the design is built at 8 lanes.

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
reset and target checks. From a clean clone of `8a68ab5` with an empty home and build folder, `.ci/run` passed
its 12 steps in 17 minutes.

`make layout` builds every layout from the committed files: the slice to GDS and its views, the top to GDS,
then the ECO rounds on both (`make slice-eco`, `make slice-eco-views`, `make top-eco`). `make signoff` builds
them, then runs the sign-off command's whole run on `attnpool_slice`, `attnpool`, `attnpool_slice_eco` and
`attnpool_eco` and the project's checks of both revisions, four steps at a time (`SIGNOFF_PARALLEL`), each
top's run after its slice's. Each step leaves its log and verdict in `build/signoff_steps`.
`SIGNOFF_FLAGS=--record` writes each run's figures to `runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies
the release bars; the command takes the two in runs of their own. Only SIGNOFF PASS counts as signed off.
`make handoff` writes the hand-off views of both revisions into `build/handoff/` (see the integration notes).
`make power-breakdown` splits each sign-off run's power by group of cells.

Measured times on this machine, from a clean checkout of `68089eb` at make's defaults (run record "Release
1.1: sign-off of both revisions from a clean checkout"): `make layout` 5.3 minutes; `make signoff` 99
minutes in all, set by the slice's sign-off run (28 minutes) followed by the base top's (66 minutes, most of
it DRC); the project's checks run beside them, the longest being the scan shift simulation (12 minutes).
`make handoff` takes under 2 minutes. A top's sign-off run needs about 11 GB, so no more than two should run
at once on a 47 GB machine.

Other targets: `make slice-synth`, `make slice-place`, `make slice-cts`, `make slice-final`, `make slice-views`,
`make top-synth`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make flat-timing`,
`make flat-timing-eco`, `make scan-shift`, `make scan-shift-eco`, `make fourstate-reset`,
`make fourstate-reset-netlists`, `make fourstate-reset-eco`, `make eco-counts`, `make slice-eco-equivalence`,
`make top-eco-equivalence`, `make check-targets`, `make slice-clocks`, `make top-clocks`, `make cell-table`,
`make images`. Each stage is redone when the content of its scripts and settings changes. The build folder is
`build/`.
