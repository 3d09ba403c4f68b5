# Girvan-AttnPool

Girvan-AttnPool is the target-attention pooling unit of a recommendation accelerator's compute tile. For
every candidate query it computes a softmax-weighted sum of a user's behaviour history in each of up to four
bags and returns one BF16 vector of 64 dimensions per bag. It is implemented in ASAP7 as a top level,
`attnpool`, with 16 history memories, and a slice partition, `attnpool_slice`, hardened once and placed
four times, each slice with four memories of its own. The base layout is closed at 770 MHz, and a timing ECO on
the routed base raises it to 800 MHz.

The block is delivered in two revisions, each with a fix of the status counts made on metal layers with spare
cells that both levels carry in their base layout:

| Revision | Sign-off configuration | Core clock | Slice | Top | Status fix | Delivered |
|---|---|---|---|---|---|---|
| 770 MHz | `attnpool_fix770` | 1298.7 ps | base | base top with the fix's round | yes | yes |
| 800 MHz | `attnpool_fix` | 1250 ps | ECO (threshold swaps) | ECO top with the fix's round | yes | yes |
| 770 MHz timing revision | `attnpool` | 1298.7 ps | base | base | no | no, the frozen start of the other three |
| 800 MHz timing ECO | `attnpool_eco` | 1250 ps | ECO | the base top, since the ECO made no edit | no | no |

The timing revisions keep release 1.1's register block, which can lose an `ERROR` event or a completed
candidate made within about 15 core cycles before a core reset alone (*Specification*, section "Status fix").
The fix's round, `eco/fix_round1.tcl`, is the same script on both timing revisions' routed tops, and gives the
same top layout in both delivered revisions.

![Routed top level of both delivered revisions, run fix770-1: four slices in the north row and the sixteen history memories in the south row, with the routing up to M4. The buses on M5 to M7, which cover the memory row, are not drawn.](doc/images/attnpool_routed.png)

## Releases

**Release 1.3** (this version) puts the status fix into the 770 MHz revision, so that both delivered revisions
carry it. The fix's round of release 1.2 runs unchanged on the routed base top, as `attnpool_fix770`, under
the 770 MHz limits. It rewires the same seven spare cells and 31 gate pins as on the ECO top and gives the same
top layout, with no cell added, moved or resized and wiring changed on M1 to M6 and V1 to V5 alone (run record
"770 MHz revision: the status fix on metal layers"). The delivered revisions' sign-off runs hold four bench runs
of the defect (a dropped row, a completion, a NaN bag with every stream idle, and both events together, each
shortly before a core reset alone), and `make defect-cases` shows each of them failing on release 1.1's RTL and
passing on the fixed RTL. A clean checkout of commit `7775dc4` was signed off with `make signoff
SIGNOFF_FLAGS=--record`, which wrote every configuration's figures to `runs/signoff.csv` (run record "Release
1.3: sign-off of the four revisions from a clean checkout"). SIGNOFF PASS on `attnpool_slice`,
`attnpool_slice_eco`, `attnpool`, `attnpool_fix770` and `attnpool_fix`, and every project check of the four
revisions passed. `attnpool_eco` gives SIGNOFF OPEN, open on its frozen check alone, the `tool:` row.

**Release 1.2** is commit `0404d51`, with its figures from the clean-checkout run of `c56f9b8`. It added spare
cells to the base of both levels and made the status fix on the 800 MHz revision alone.

**Release 1.1** is commit `b7bbc5f`, with its figures from the clean-checkout run of `68089eb`. It lowered the
power of both revisions and mended the top's clock tree.

**Release 1.0** is commit `06c03ee`, with its figures from the clean-checkout runs of `33b1d45` (base) and
`d1f7f9b` (ECO).

## Targets and measured results

The table gives the specification's and each release's targets against the sign-off figures of the clean-checkout
runs. Release 1.0's figures are from runs slice-21 and top-13 (commit `33b1d45`) and slice-eco-1 and top-eco-1
(`d1f7f9b`), and release 1.1's from runs slice-24, top-16, slice-eco-4 and top-eco-4 (commit `68089eb`). Release
1.3's are from runs slice-25, top-17, slice-eco-5, top-eco-5, fix770-1 and fix-1, rebuilt and signed off from a
clean checkout of commit `7775dc4` (run record "Release 1.3: sign-off of the four revisions from a clean
checkout"), given as base / ECO / fixed 770 MHz / fixed 800 MHz where they differ. The base, ECO and 800 MHz
fixed revisions come from the same flow and scripts as in release 1.2 and gave the same sign-off figures. Power
is that of the locked workload.
`runs/signoff.csv` holds the figures that the sign-off command's record runs wrote in that clean checkout, and
`runs/signoff_runs.csv` each run's commit, flags, verdict and time.

| Figure | Target | Release 1.0, base / ECO | Release 1.1, base / ECO | Release 1.3, base / ECO / fixed 770 / fixed 800 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS on all four configurations | PASS on three; `attnpool_eco` open on its frozen check alone (`tool:` row) | PASS on five; `attnpool_eco` open on its frozen check alone (`tool:` row) |
| Power, slice | 1.2: at most 3% above 1.1, 20.94 / 21.41 mW | 29.43 / 30.24 mW | 20.33 / 20.79 mW | 20.18 / 20.63 mW |
| Power, block (four slices and the top) | 1.2: at most 141.31 / 143.73 mW | 204.63 / 209.56 mW | 137.19 / 139.54 mW | 136.643 / 138.961 / 136.647 / 138.965 mW |
| Power of the slice's own standard cells | 1.1: at most 11.28 / 11.71 mW | 12.53 / 13.01 mW | 10.86 / 11.28 mW | 10.71 / 11.12 mW |
| Power of the top's own standard cells | 1.1: at most 10.06 / 10.44 mW | 11.18 / 11.60 mW | 9.90 / 10.28 mW | 9.93 / 10.31 / 9.94 / 10.31 mW |
| Core clock, slice | 1298.7 ps, 1250 ps; slow and fast corners, both modes | setup +57.9 / +27.0 ps, hold +10.5 / +10.5 ps | setup +38.8 / +26.2 ps, hold +11.2 / +11.2 ps | setup +56.6 / +25.9 ps, hold +10.8 / +10.8 ps |
| Core clock, top (slices by their views) | same; hold at least +5 ps | setup +57.7 / +40.6 ps, hold +1.9 / +1.9 ps | setup +43.9 / +26.8 ps, hold +13.6 / +13.6 ps; port skew 27.3 ps | setup +59.8 / +42.8 / +62.1 / +45.0 ps, hold +10.9 / +10.9 / +11.0 / +11.0 ps; port skew 37.4 ps |
| Register skew and latency, slow corner | top skew at most 80 ps and latency at most 1.0's (595 ps); slice skew at most 60 ps | top 194 ps, 595 ps; slice 60 ps, 428 ps | top 57.1 ps, 577 ps; slice 24.5 ps, 322 ps | top 67.7 ps, 548.6 ps; slice 21.4 ps, 325 ps |
| Flat timing across both levels | no negative slack, every mode and corner | func: setup +47.6 / +20.1 ps, hold +6.1 / +8.0 ps | func: setup +27.7 / +16.7 ps, hold +11.4 / +11.4 ps; shift: hold +11.4 ps | func: setup +46.5 / +20.1 / +46.5 / +20.1 ps, hold +11.1 ps in each; shift: hold +11.1 ps |
| Top placed cells | 1.1: at most 1.5 times synthesis | 41,792 for 21,635 (1.93) | 40,106 for 21,540 (1.86), open | 37,304 for 21,537 (1.73), open; 975 spare cells apart |
| Spare cells | 1.2: clusters by a stated plan in both levels | none | none | slice 20 clusters (260 cells, 0.39% of the cell area), top 75 (975 cells, 1.97%) |
| Slice hold buffers | under 2,000 | 2,235, open | 1,523 | 1,540 |
| Port buffers | 1.1: the kit's buffer family, sized for the load | `HB1xp67` delay cells | `BUFx2` on every port, since each drives at most four pins (the rule takes `BUFx3` to `BUFx6f` for more): slice 512, top 1,044 | `BUFx2`: slice 504, top 1,024 |
| ECO changes | at most 3% of instances per level, moves of at most 5 um | slice 37 (0.08%), top 1 (one delay cell); 0 um | slice 183 (0.40%) threshold swaps, top none; 0 um | slice 82 (0.18%) threshold swaps, top none; 0 um |
| Metal-only fix | 1.2: no cell added, removed, moved or resized; fill, taps, M8 and M9 unchanged | none | none | in each fixed revision 0 cells changed, 7 spares and 31 gate pins rewired, 18 nets rerouted on M1 to M6 and V1 to V5 |
| Status events across a core reset alone | 1.3: kept in every delivered revision | lost within about 15 core cycles | lost within about 15 core cycles | kept in both delivered revisions; the four defect runs fail on release 1.1's RTL and pass on the fixed RTL |
| SLVT share | at most 25% per level | slice 3.8%, top 2.6% (ECO) | slice 4.75% / 4.96%, top 1.52% / 1.52% | slice 4.53% / 4.61%, top 0.83% in all four |
| Static IR drop | slice 0.8%, top 1.7% | slice 0.381% / 0.396%, top 0.757% / 0.780% | slice 0.295% / 0.307%, top 0.561% / 0.577% | slice 0.326% / 0.338%, top 0.547% / 0.562% / 0.547% / 0.562% |
| Throughput, scaled to 16 lanes | at most 1,050 cycles per 256-row sweep | 1,024 (2,048 at 8 lanes) | same | same |
| Slice cells | planned 28,000, ceiling 56,000 | 38,449 synthesized, 46,206 placed | 38,382 synthesized, 45,555 placed | 38,382 synthesized, 45,344 placed and 260 spare |
| Bench coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; slice 28/30 and 18/20, top 27/30 and 20/20 | 100% and 100%; slice 28/30 and 18/20, top 26/30 and 20/20 | 100% and 100%; slice 28/30 and 18/20, timing tops 26/30 and 20/20, fixed tops 26/30 and 19/20 |
| Scan | chains of at most about 800 flops, one domain each | shift simulation passes on all 94 chains | same chains; passes on all 94 in both revisions | same chains, spares on none; passes on all 94 in the four revisions |
| DRC, LVS, router | clean | 0 router violations, LVS pass, DRC clean on the drawn windows | same | same in the four revisions |
| Top outline | about 1.5:1; die area goals 23,050 and 183,300 um2 | top 537.03 x 341.28 um (1.574:1); slice 23,042 um2 | unchanged | unchanged |

The own standard cells are a level's power less its memories and slices. The 1.1 targets are release 1.0's
figures less 15% for power and less 10% for the own cells, and the 1.2 power targets are 1.1's figures plus 3%.
Each fixed revision draws 0.004 mW more than its timing revision, the three spare flops of the fix that now
take the clocks. Timing through the memories, their power and the drop rest on typical-only memory views and
are estimates, and most of the power saved by the memory clock gates rests on those views charging an
unselected memory's clock on every edge (run record "Release 1.0: power by group of cells", section "Gating
the memory clocks").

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
- The timing revisions keep release 1.1's RTL. The delivered revisions' RTL is release 1.1's with the patch
  `eco/status_across_core_reset.patch` applied to a copy of the register block (`make fix-rtl`), so the
  difference reads in one place.
- Base layout: commit `c56f9b8` builds the base with its spare cells (runs slice-25 and top-17), from which the
  ECO rounds and both fix rounds in `eco/` start, and `7775dc4` builds it again with the same figures.
  `68089eb` built release 1.1's and `84c8738` release 1.0's. Pins, pin order, outline, macros and their places,
  the supply grid and the bump points are those of release 1.0.

## Status

Closed in release 1.3:

- The status fix in both delivered revisions: the fix's round on the base top gives `attnpool_fix770`, which
  passes sign-off under the 770 MHz limits with setup +62.1 ps, hold +11.0 ps, 136.647 mW and 0.547% of drop
  (run fix770-1, commit `7775dc4`; run record "770 MHz revision: the status fix on metal layers").
- The defect's runs: `test=status_before_core_reset`, `test=window_core_reset`,
  `test=completion_before_core_reset` and `test=nan_before_core_reset` (a NaN bag with every stream idle) are in
  both delivered revisions' sign-off runs, and `make defect-cases` shows each failing on release 1.1's RTL (10,
  18, 4 and 17 failure lines) and passing on the fixed RTL (*Verification*, section "Events just before a
  reset").
- The sign-off record: every configuration's figures in `runs/signoff.csv` are the ones that the sign-off
  command's record runs wrote in the clean checkout of `7775dc4`.

Open, listed with its figure and cause in `signoff/pending`:

- Top placed cells: 37,304 for 21,537 synthesized in run top-17 (1.73 times, target at most 1.5; 1.86 times
  in release 1.1), with the spare cells counted apart. Repair buffers from timing-driven placement and repair
  (8,967) on the nets across the 537 um die and hold buffers (5,266) make up most of it; the attempts are in
  the run records "Release 1.1: the top's buffers and clock again" and "Release 1.1: the top's latency, the
  slices' clock pins and gated registers".
- `attnpool_eco`'s frozen check: the top met 800 MHz without any change (+50.7 ps of setup at 1250 ps by the
  round's own timing), and the sign-off command stops on a revision whose layout is its frozen start. This is a
  `tool:` row, tried again with sign-off 1.6d in this release; the ECO counts (0 touched, 0 um moved) and the
  ECO equivalence check stand in.

The timing revisions `attnpool` and `attnpool_eco` keep release 1.1's register block and can lose an `ERROR`
event or a completed candidate within about 15 core cycles before a core reset alone. They are signed off as
the frozen starts of the ECO and the fix, with the base run list, which leaves the defect's runs out, and they
are not delivered.

Known limits of what was run: the sign-off command's DRC checks a drawn sample of each level's windows (20%)
and does not judge the rules that the kit's stock blocks break too; the memories have typical-only views, so
timing through them, their power and the drop are estimates; ASAP7 has one extraction rules file, so the
SPEF of each corner holds the same parasitics. No glitch-noise (crosstalk) analysis runs on either level,
and the router's own crosstalk buffering is on in the slice and off at the top (integration notes, section
"Crosstalk noise"). Sign-off's comparison of the slice's RTL with its netlist leaves the multiplier products
and their sums to 20,000 random cycles; the top's is a full proof. Our own proof covers those points at the
slice's outputs and memory pins, but not register by register and not from an independent reading of the RTL
(*Verification*, section "RTL against netlist"). The flow times its repairs on the router's extraction, which
reads more capacitance than sign-off's, so margins in the flow (12 ps of hold and 20 ps of setup at the top)
stand in for timing on sign-off's extraction. Two mutants of the fixed register block survive, because the
fabric takes a new base whenever the counts are cleared (*Verification*, section "Faults the runs cannot
show"). The NaN defect run takes the NaN event as made no later than five core cycles before the result is
offered, which the interface does not state, and the two newest defect runs have not been run in the four-state
simulator. No `--release` run was made in release 1.3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the shared package `attnpool_pkg` |
| `models/` | Simulation models of the memory macros and of the kit cells that the RTL instantiates |
| `tb/` | Reference model, self-checking testbench of the top level and the reset-state benches |
| `tests/` | Unit benches, the model cross-check, and the cases of the project's checks |
| `constraints/` | SDC by level, mode (`func`, `shift`) and revision |
| `flow/` | Layout settings by stage and Tcl hooks: floorplan, memories, pins, power grid and bump points, scan, clock tree, reports, hand-off views |
| `eco/` | The timing ECO's rounds, scripts on each level's routed database, and the status fix: its RTL patch and its metal-only round, run on both timing revisions' tops |
| `scripts/`, `mk/` | The project's checks (floorplan, targets, scan shift, ECO counts, the status defect) and the make fragments for CI, sign-off, the ECO, hand-off and the checks |
| `tools/` | Commands and scripts of the team's synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations of the four revisions, with the locked limits and the pending list |
| `doc/` | Specification, interface, verification plan, design review and integration notes |
| `runs/` | Run table and run records |

## Tools

The project needs the `signoff` command, which is the project's sign-off, Verilator, Yosys, OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`, KLayout, Python 3, and the team's synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with their versions.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and mutant checks on both
levels, its lock, design and bench checks on the fixed RTL with the delivered revisions' run list, the four-state
reset check of the RTL of both register blocks, the slice flow through global placement with an equivalence proof
of its netlist, the early constraint checks of both levels, the floorplan check and the self-tests of the
floorplan, reset and target checks. From a clean clone of `835654d` with an empty home and build folder,
`.ci/run` passed its 14 steps in 16 minutes. Later commits change only documents.

`make layout` builds every layout from the committed files: the slice to GDS and its views, the top to GDS,
the ECO rounds on both (`make slice-eco`, `make slice-eco-views`, `make top-eco`), the fix's round on the base
top and on the ECO top (`make fix770-layout`, `make fix-layout`), and the synthesized netlist of the fixed RTL
(`make fix-synth`). `make signoff` builds them, then runs the sign-off command's whole run on `attnpool_slice`,
`attnpool`, `attnpool_slice_eco`, `attnpool_eco`, `attnpool_fix770` and `attnpool_fix` and the project's checks
of the four revisions, four steps at a time (`SIGNOFF_PARALLEL`). Each top's run waits for its slice's, and
each fixed revision's for the top that it was made from, so that no more than two top runs, of up to 14 GB each,
share the machine. Each step leaves its log and verdict in `build/signoff_steps`. `SIGNOFF_FLAGS=--record`
writes each run's figures to `runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars; the
command takes the two in runs of their own. Only SIGNOFF PASS counts as signed off. `make handoff` writes the
hand-off views of the four revisions into `build/handoff/` (see the integration notes). `make power-breakdown`
splits each sign-off run's power by group of cells, `make defect-cases` runs the status defect's runs on both
register blocks, and `make fix-record` and `make fix770-record` write the fix records' tables.

Measured times on this machine, from a clean checkout of `7775dc4` at make's defaults (run record "Release
1.3: sign-off of the four revisions from a clean checkout"): `make layout` 8 minutes; `make signoff` 158
minutes, in which each slice's sign-off run took 31 minutes, each timing top's 63, each fixed top's 56 and the
scan shift simulations 11 to 19 minutes; `make handoff` 2.7 minutes.

Other targets: `make slice-synth`, `make slice-place`, `make slice-cts`, `make slice-final`, `make slice-views`,
`make top-synth`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make flat-timing`,
`make flat-timing-eco`, `make flat-timing-fix770`, `make flat-timing-fix`, `make scan-shift`, `make scan-shift-eco`,
`make scan-shift-fix770`, `make scan-shift-fix`, `make fourstate-reset`, `make fourstate-reset-netlists`,
`make fourstate-reset-eco`, `make fourstate-reset-fix770`, `make fourstate-reset-fix`, `make eco-counts`,
`make eco-counts-fix770`, `make eco-counts-fix`, `make slice-eco-equivalence`, `make top-eco-equivalence`,
`make check-targets`, `make slice-clocks`, `make top-clocks`, `make cell-table`, `make images`. Each stage is
redone when the content of its scripts and settings changes. The build folder is `build/`.
