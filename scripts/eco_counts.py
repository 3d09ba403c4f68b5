#!/usr/bin/env python3
"""Counts what the timing ECO changed at one level against the frozen base, and holds it to the ECO's limits."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from check_floorplan import CannotCheck, logic_cell, read_lef
from check_targets import slvt

TOUCHED_PCT = 3.0
DISPLACEMENT_UM = 5.0
SLVT_PCT = 25.0

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
OTHER_ATTRIBUTES = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "EEQMASTER", "REGION", "PROPERTY", "MASKSHIFT", "GENERATE"}

# ASAP7 names a cell FUNCTION + DRIVE + _ASAP7_75t_ + VT, as in NAND2xp5_ASAP7_75t_SL or BUFx12f_ASAP7_75t_R
KIT_CELL = re.compile(r"^(?P<function>.+?)(?P<drive>x(?:\d+(?:p\d+)?|p\d+)(?:f|DC)?)_ASAP7_75t_(?P<vt>R|L|SL)$")

# hold buffers are buffers, and the clock inverters are inverters, whatever their names say
SAME_FUNCTION = {"HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF", "CKINVDC": "INV"}


def kit_cell(master):
    match = KIT_CELL.match(master)
    if not match:
        return None
    function = SAME_FUNCTION.get(match["function"], match["function"])
    return function, match["drive"], match["vt"]


def read_components(path):
    """{instance: (master, (x, y) in DEF units or None, orientation or None)} and the DEF's units per micron."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"#[^\n]*", "", text)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotCheck(f"{path}: no UNITS DISTANCE MICRONS")
    section = re.search(r"^\s*COMPONENTS\s+(\S+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise CannotCheck(f"{path}: no COMPONENTS section")
    if not section[1].isdigit():
        raise CannotCheck(f"{path}: COMPONENTS count {section[1]!r} is not a number")

    components = {}
    line = text[:section.start(2)].count("\n") + 1
    for statement in section[2].split(";"):
        lead = len(statement) - len(statement.lstrip())
        where = f"{path}:" + str(line + statement[:lead].count("\n"))
        line += statement.count("\n")
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3 or tokens[2] == "+":
            raise CannotCheck(f"{where}: cannot read component {' '.join(tokens)[:80]!r}")
        name, master = tokens[1], tokens[2]
        if name in components:
            raise CannotCheck(f"{where}: component {name} is listed twice")
        at = orient = None
        rest = tokens[3:]
        while rest:
            if rest[0] != "+" or len(rest) < 2:
                raise CannotCheck(f"{where}: cannot read {' '.join(rest)[:60]!r} of component {name}")
            keyword, rest = rest[1], rest[2:]
            if keyword in PLACEMENTS:
                if len(rest) < 5 or rest[0] != "(" or rest[3] != ")" or rest[4] not in ORIENTATIONS:
                    raise CannotCheck(f"{where}: cannot read the placement of component {name}")
                try:
                    at = (int(rest[1]), int(rest[2]))
                except ValueError:
                    raise CannotCheck(f"{where}: cannot read the placement of component {name}") from None
                orient, rest = rest[4], rest[5:]
            elif keyword == "UNPLACED":
                pass
            elif keyword in OTHER_ATTRIBUTES:
                while rest and rest[0] != "+":
                    rest = rest[1:]
            else:
                raise CannotCheck(f"{where}: unknown attribute + {keyword} of component {name}")
        components[name] = (master, at, orient)
    if len(components) != int(section[1]):
        raise CannotCheck(f"{path}: COMPONENTS says {section[1]}, the section holds {len(components)}")
    return components, int(units[1])


def counted(components, macros, path):
    """The instances that the ECO's limits count: all but fill, decap and taps."""
    unknown = sorted({master for master, _, _ in components.values() if master not in macros})
    if unknown:
        raise CannotCheck(f"{path}: masters with no LEF: {', '.join(unknown[:5])}")
    return {name: part for name, part in components.items()
            if macros[part[0]]["class"] != "CORE" or logic_cell(part[0], macros)}


def slvt_share(components, macros):
    """The SLVT share as the target check counts it: SLVT cells over all standard cells but fill, decap and taps."""
    cells = [master for master, _, _ in components.values() if logic_cell(master, macros)]
    if not cells:
        raise CannotCheck("the DEF has no standard cells")
    fast = sum(1 for master in cells if slvt(master))
    return fast, len(cells), 100.0 * fast / len(cells)


def compare(base, eco, units):
    changes = {}

    def note(name, kind, detail):
        changes.setdefault(name, {"kinds": [], **detail})["kinds"].append(kind)

    for name, (master, at, orient) in base.items():
        if name not in eco:
            note(name, "removed", {"base": master, "eco": "", "moved_um": None})
            continue
        now_master, now_at, now_orient = eco[name]
        detail = {"base": master, "eco": now_master, "moved_um": None}
        if at is None or now_at is None:
            raise CannotCheck(f"instance {name} is not placed in {'the base' if at is None else 'the ECO'}")
        moved = (now_at, now_orient) != (at, orient)
        if moved:
            detail["moved"] = abs(now_at[0] - at[0]) + abs(now_at[1] - at[1])
            detail["moved_um"] = detail["moved"] / units
        if now_master != master:
            was, now = kit_cell(master), kit_cell(now_master)
            if was is None or now is None or was[0] != now[0]:
                note(name, "function_changed", detail)
            else:
                if was[1] != now[1]:
                    note(name, "resized", detail)
                if was[2] != now[2]:
                    note(name, "vt_swapped", detail)
        if moved:
            note(name, "moved", detail)
    for name, (master, at, _) in eco.items():
        if name not in base:
            if at is None:
                raise CannotCheck(f"instance {name} is not placed in the ECO")
            note(name, "added", {"base": "", "eco": master, "moved_um": None})
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level, for the report")
    parser.add_argument("--base", required=True, help="the frozen base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True, help="folder for LEVEL.json and LEVEL.touched.tsv")
    args = parser.parse_args()

    try:
        macros, _ = read_lef(args.lef)
        base_all, base_units = read_components(args.base)
        eco_all, eco_units = read_components(args.eco)
        if base_units != eco_units:
            raise CannotCheck(f"the base has {base_units} units per micron, the ECO {eco_units}")
        base, eco = counted(base_all, macros, args.base), counted(eco_all, macros, args.eco)
        if not base:
            raise CannotCheck(f"{args.base} has no instances to count")
        changes = compare(base, eco, base_units)
        blocks = sorted(name for name in set(base) | set(eco) if name in changes
                        and macros[(base.get(name) or eco[name])[0]]["class"] != "CORE")
        fast, cells, share = slvt_share(eco_all, macros)
        _, _, base_share = slvt_share(base_all, macros)
    except (CannotCheck, OSError, KeyError, ValueError) as error:
        print(f"FAIL eco counts {args.level}: the check could not run: {error}")
        return 2

    def having(kind):
        return sorted(name for name, change in changes.items() if kind in change["kinds"])

    moved = having("moved")
    farthest = max(moved, key=lambda name: (changes[name]["moved"], name), default=None)
    largest = changes[farthest]["moved_um"] if farthest else 0.0
    touched = len(changes)
    touched_pct = 100.0 * touched / len(base)
    figures = {
        "level": args.level, "base_def": args.base, "eco_def": args.eco,
        "base_count": len(base), "resized": len(having("resized")), "vt_swapped": len(having("vt_swapped")),
        "moved": len(moved), "added": len(having("added")), "removed": len(having("removed")),
        "function_changed": len(having("function_changed")), "macros_changed": len(blocks),
        "touched": touched, "touched_pct": round(touched_pct, 3),
        "largest_displacement_um": largest, "largest_displacement_instance": farthest or "",
        "slvt_cells": fast, "standard_cells": cells, "slvt_pct": round(share, 3), "base_slvt_pct": round(base_share, 3),
        "limits": {"touched_pct": TOUCHED_PCT, "displacement_um": DISPLACEMENT_UM, "slvt_pct": SLVT_PCT},
    }

    # Counts and distances are compared as integers, DEF units for distance, so that a limit met exactly passes.
    faults = []
    if touched * 100 > TOUCHED_PCT * len(base):
        faults.append(f"touched {touched} of {len(base)} ({touched_pct:.2f}%), at most {TOUCHED_PCT:g}%")
    if farthest and changes[farthest]["moved"] > DISPLACEMENT_UM * base_units:
        faults.append(f"{farthest} moved {largest:.3f} um, at most {DISPLACEMENT_UM:g} um")
    if fast * 100 > SLVT_PCT * cells:
        faults.append(f"SLVT share {share:.2f}% ({fast} of {cells} cells), at most {SLVT_PCT:g}%")
    if figures["function_changed"]:
        names = having("function_changed")
        faults.append(f"{len(names)} instances changed function, which no ECO round may do: "
                      + ", ".join(f"{name} ({changes[name]['base']} to {changes[name]['eco']})" for name in names[:5]))
    if blocks:
        faults.append(f"{len(blocks)} macros or blocks changed, which the floorplan freezes: "
                      + ", ".join(f"{name} ({','.join(changes[name]['kinds'])})" for name in blocks[:5]))
    figures["faults"] = faults
    figures["verdict"] = "FAIL" if faults else "PASS"

    rows = [
        ("base count", f"{len(base)}", "instances of the base but fill, decap and taps"),
        ("resized", f"{figures['resized']}", ""),
        ("Vt swapped", f"{figures['vt_swapped']}", ""),
        ("moved", f"{figures['moved']}", "location or orientation"),
        ("added", f"{figures['added']}", ""),
        ("removed", f"{figures['removed']}", ""),
        ("function changed", f"{figures['function_changed']}", "must be 0"),
        ("macros changed", f"{len(blocks)}", "must be 0"),
        ("touched", f"{touched} ({touched_pct:.2f}%)", f"at most {TOUCHED_PCT:g}%"),
        ("largest displacement", f"{largest:.3f} um", f"Manhattan, at most {DISPLACEMENT_UM:g} um" + (f", {farthest}" if farthest else "")),
        ("SLVT share", f"{share:.2f}% ({fast} of {cells})", f"at most {SLVT_PCT:g}%; base {base_share:.2f}%"),
    ]
    print(f"ECO counts of {args.level}: {args.eco} against {args.base}")
    for label, value, remark in rows:
        print(f"  {label:<21} {value:<24} {remark}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{args.level}.json").write_text(json.dumps(figures, indent=1) + "\n")
    with open(out / f"{args.level}.touched.tsv", "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "changes", "base_master", "eco_master", "moved_um"])
        for name in sorted(changes):
            change = changes[name]
            moved_um = "" if change["moved_um"] is None else f"{change['moved_um']:.3f}"
            writer.writerow([name, ",".join(change["kinds"]), change["base"], change["eco"], moved_um])

    for fault in faults:
        print(f"FAIL eco counts {args.level}: {fault}")
    print(f"eco counts {args.level}: {figures['verdict']}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
