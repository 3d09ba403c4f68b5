#!/usr/bin/env python3
"""Holds a level's final layout to the specification's targets that sign-off does not measure."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import (TARGETS as FLOORPLAN, CannotCheck, Report, area, box_of, core_of, free_area, check_memories,
                             logic_cell, macro_halos, read_def, read_lef, read_settings)

TARGETS = {
    "attnpool_slice": {
        "planned_cells": 28000,
        "start_utilization_pct": 53.0,
        "slvt_pct": 25.0,
    },
    "attnpool": {
        "planned_cells": 17000,
        "slvt_pct": 25.0,
        "slice": "attnpool_slice",
        "slice_channel_um": 12.0,
        # The plan gives the outline as about 1.5:1. We take the neighbouring tenths as the limits, which lets
        # each side be up to 3.3% off a 1.5:1 rectangle of the same area.
        "aspect": (1.4, 1.6),
    },
}

# the floorplan swaps every DFFHQN for the SDFH of its drive and threshold
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Quiet(Report):
    """Keeps the floorplan check's faults in the memory count and pairs, which the pin channels rest on."""

    def __init__(self):
        super().__init__()
        self.faults = []

    def item(self, name, good, detail):
        if not good and name in ("memories/count", "memories/pairs"):
            self.faults.append(f"{name}: {detail}")


def slvt(master):
    return master.endswith("_SL")


def netlist_cells(path, macros):
    masters = [master for master, _ in INSTANCE.findall(Path(path).read_text(errors="replace")) if master not in NOT_CELLS]
    if not masters:
        raise CannotCheck(f"{path} has no cell instances")
    scanned = [SCAN_TWIN.sub(r"SDFHx\1_ASAP7_75t_\2", master) for master in masters]
    unknown = sorted({master for master in scanned if master not in macros})
    if unknown:
        raise CannotCheck(f"netlist cells with no LEF: {', '.join(unknown[:5])}")
    return [master for master in scanned if macros[master]["class"] != "BLOCK"]


def master_area(master, macros):
    width, height = macros[master]["size"]
    return width * height


def check_utilization(report, target, design, macros, settings, core, channels, netlist):
    free, excluded = free_area(core, macro_halos(design, macros, settings), channels)
    if free <= 0:
        raise CannotCheck(f"no free core area: core {area(core):.0f} um2, macros, halos and channels {excluded:.0f} um2")
    print(f"free area {free:.0f} um2: the core's {area(core):.0f} less {excluded:.0f} of macros, halos and pin channels")
    start = target.get("start_utilization_pct")

    before = None
    if netlist is not None:
        cell_area = sum(master_area(master, macros) for master in netlist if logic_cell(master, macros))
        before = 100.0 * cell_area / free
        planned = f"sized for {start:g}%" if start else "the specification gives no starting figure"
        report.item("utilization/scan_netlist", True,
                    f"{before:.1f}%, {cell_area:.0f} um2 of cells (flops at their scan twins' size) over the free area; {planned}")

    logic = [part["master"] for part in design["components"].values() if part["at"] and logic_cell(part["master"], macros)]
    cell_area = sum(master_area(master, macros) for master in logic)
    final = 100.0 * cell_area / free
    growth = f", {final - before:+.1f} points from the scan netlist" if before is not None else ""
    report.item("utilization/final", True, f"{final:.1f}%, {cell_area:.0f} um2 of cells after repair (no fill, taps or decap)"
                f"{growth}; the specification sets no limit beyond the start")


def check_slvt(report, target, design, macros, netlist):
    cells = [part["master"] for part in design["components"].values() if logic_cell(part["master"], macros)]
    if not cells:
        raise CannotCheck("the DEF has no standard cells")
    fast = sum(1 for master in cells if slvt(master))
    share = 100.0 * fast / len(cells)
    detail = (f"{share:.1f}% ({fast} SLVT of {len(cells)} cells, fill, taps and decap left out), "
              f"at most {target['slvt_pct']:g}%")
    if netlist is not None:
        logic = [master for master in netlist if logic_cell(master, macros)]
        detail += f"; {100.0 * sum(1 for master in logic if slvt(master)) / len(logic):.1f}% in the scan netlist"
    report.item("slvt", share <= target["slvt_pct"], detail)


def check_cells(report, target, design, macros, netlist, ceiling):
    cells = sum(1 for part in design["components"].values() if logic_cell(part["master"], macros))
    planned = target["planned_cells"]
    detail = f"{cells} in the final layout ({cells / planned:.2f} times the planned {planned})"
    if netlist is not None:
        logic = sum(1 for master in netlist if logic_cell(master, macros))
        detail += f", {logic} in the scan netlist ({logic / planned:.2f})"
    report.item("cells", True, f"{detail}; sign-off's size check holds the synthesized netlist to the locked "
                f"cells = {ceiling}, so this figure is reported only")


def check_slices(report, target, design, macros):
    boxes = sorted((box_of(part, macros), name) for name, part in design["components"].items()
                   if part["master"] == target["slice"] and part["at"])
    if len(boxes) < 2:
        raise CannotCheck(f"{len(boxes)} {target['slice']} placed, two or more needed to measure channels")
    channels = []
    for box, name in boxes:
        east = [(other[0] - box[2], f"east of {name}") for other, _ in boxes
                if other[0] >= box[2] and other[1] < box[3] and box[1] < other[3]]
        north = [(other[1] - box[3], f"north of {name}") for other, _ in boxes
                 if other[1] >= box[3] and other[0] < box[2] and box[0] < other[2]]
        channels += [min(side) for side in (east, north) if side]
    if not channels:
        raise CannotCheck("no two slices face each other")
    limit = target["slice_channel_um"]
    wide = [f"{gap:.3f} um {where}" for gap, where in channels if gap > limit + 0.0005]
    gaps = [gap for gap, _ in channels]
    detail = f"{len(channels)} channels of {min(gaps):.3f} to {max(gaps):.3f} um between {len(boxes)} slices, at most {limit:g} um"
    report.item("slices/channels", not wide, detail if not wide else f"{detail}; over it: {', '.join(wide)}")


def check_aspect(report, target, design):
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    low, high = target["aspect"]
    ratio = width / height
    report.item("outline/aspect", low <= ratio <= high,
                f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1, held to {low:g} to {high:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limits", required=True, help="the level's locked limits, for the cell ceiling")
    parser.add_argument("--netlist", help="the synthesized netlist, for the figures at the start")
    args = parser.parse_args()

    report = Report()
    try:
        target = TARGETS[args.level]
        macros, sites = read_lef(args.lef)
        settings = read_settings(args.config)
        design = read_def(args.def_file)
        ceiling = tomllib.loads(Path(args.limits).read_text())["cells"]
        netlist = netlist_cells(args.netlist, macros) if args.netlist else None
        core, _ = core_of(design, sites, settings)
        print(f"{args.level}: {args.def_file}, die {design['die'][2] - design['die'][0]:.2f} x "
              f"{design['die'][3] - design['die'][1]:.2f} um, {len(design['components'])} instances")

        # pin channels of the memory pairs, as the floorplan check finds them
        pairing = Quiet()
        _, channels = check_memories(pairing, FLOORPLAN[args.level], design, macros, core)
        if pairing.faults:
            raise CannotCheck("memory pin channels not found: " + "; ".join(pairing.faults))

        check_utilization(report, target, design, macros, settings, core, channels, netlist)
        check_slvt(report, target, design, macros, netlist)
        check_cells(report, target, design, macros, netlist, ceiling)
        if "slice" in target:
            check_slices(report, target, design, macros)
        if "aspect" in target:
            check_aspect(report, target, design)
    except (CannotCheck, OSError, KeyError, ValueError, IndexError, ZeroDivisionError, tomllib.TOMLDecodeError) as error:
        report.item("run", False, f"the check could not run: {error}")

    print(f"targets {args.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
