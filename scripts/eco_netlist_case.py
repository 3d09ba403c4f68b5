#!/usr/bin/env python3
"""Writes an ECO-like copy of a final netlist, to show that the ECO equivalence proof passes such edits and fails a
changed function."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^ (?P<master>[A-Za-z]\w*_ASAP7_75t_(?P<vt>R|L|SL)) (?P<name>\\\S+ |\S+) \((?P<pins>[^;]*)\);", re.M)
DRIVE = re.compile(r"^(?P<function>.+?)(?P<drive>x(?:\d+(?:p\d+)?|p\d+)f?)_ASAP7_75t_(?:R|L|SL)$")
OTHER_VT = {"R": "L", "L": "R", "SL": "L"}


def good(text, count):
    """Swaps the Vt of COUNT cells, resizes COUNT others within the drives the netlist already uses, and puts a
    buffer in front of one input of each of two inverters."""
    cells = list(INSTANCE.finditer(text))
    drives = defaultdict(set)
    for cell in cells:
        found = DRIVE.match(cell["master"])
        if found:
            drives[found["function"], cell["vt"]].add(found["drive"])

    edits = {}
    step = max(1, len(cells) // (4 * count))
    for cell in cells[::step]:
        found = DRIVE.match(cell["master"])
        if not found or cell.start() in edits:
            continue
        vt_swaps = sum(1 for kind, _ in edits.values() if kind == "vt")
        resizes = sum(1 for kind, _ in edits.values() if kind == "size")
        others = sorted(drives[found["function"], cell["vt"]] - {found["drive"]})
        if resizes < count and others:
            edits[cell.start()] = ("size", cell["master"].replace(found["drive"] + "_", others[resizes % len(others)] + "_", 1))
        elif vt_swaps < count:
            edits[cell.start()] = ("vt", cell["master"][:-len(cell["vt"])] + OTHER_VT[cell["vt"]])
    if sum(1 for kind, _ in edits.values() if kind == "size") < count:
        raise SystemExit("too few cells to resize")

    buffered = [cell for cell in cells if cell["master"].startswith("INVx1_") and cell.start() not in edits][:2]
    if len(buffered) < 2:
        raise SystemExit("no two inverters to buffer")
    pieces, wires, buffers, last = [], [], [], 0
    for cell in cells:
        if cell.start() in edits:
            pieces += [text[last:cell.start()], " " + edits[cell.start()][1]]
            last = cell.start() + 1 + len(cell["master"])
    pieces.append(text[last:])
    text = "".join(pieces)
    for index, cell in enumerate(buffered):
        pin = re.search(r"\.A\(([^)]*)\)", cell["pins"])
        net = f"eco_case_net_{index}"
        wires.append(f" wire {net};\n")
        buffers.append(f" BUFx2_ASAP7_75t_R eco_case_buffer_{index} (.A({pin[1]}),\n    .Y({net}));\n")
        old = cell.group(0)
        new = old.replace(f".A({pin[1]})", f".A({net})", 1)
        if text.count(old) != 1:
            raise SystemExit(f"cannot find {cell['name'].strip()} once")
        text = text.replace(old, new)
    first = INSTANCE.search(text).start()
    text = text[:first] + "".join(wires) + text[first:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(buffers) + text[end:]
    summary = (f"{sum(1 for kind, _ in edits.values() if kind == 'size')} resized, "
               f"{sum(1 for kind, _ in edits.values() if kind == 'vt')} Vt swapped, 2 buffers added")
    return text, summary


def bad(text):
    """Turns the first two-input XOR gate into an XNOR of the same drive and Vt."""
    # A spare's output is open, so a changed spare would be invisible to the proof.
    for cell in INSTANCE.finditer(text):
        if cell["master"].startswith("XOR2x") and not cell["name"].strip().startswith("spare_"):
            other = "XNOR2" + cell["master"][4:]
            return (text[:cell.start()] + " " + other + text[cell.start() + 1 + len(cell["master"]):],
                    f"{cell['name'].strip()}: {cell['master']} made {other}")
    raise SystemExit("the netlist has no XOR2 gate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["good", "bad"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=20, help="cells to resize and cells to swap, each")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    text, summary = good(text, args.count) if args.kind == "good" else bad(text)
    Path(args.output).write_text(text)
    print(f"{args.output}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
