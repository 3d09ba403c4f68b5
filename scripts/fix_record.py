#!/usr/bin/env python3
"""Tables for the record of a metal-only fix"""

import argparse
import re
import sys
from pathlib import Path

END_PATTERN = re.compile(
    r"^(u_ahb_regs\.((overflow|order|partial|nan)_count\[\d\]|core_done_count\[\d\]|first_pending)\$\S*|spare_\d+_dff\d)/D$")


def read_changes(path):
    spares, connections, rerouted = [], [], []
    for line in Path(path).read_text().splitlines():
        if line.startswith("used "):
            spares.append(line[len("used "):])
        elif line.startswith("nets routed again: "):
            rerouted = line[len("nets routed again: "):].split(", ")
        elif ": " in line and " -> " in line:
            connections.append(line)
        elif line.startswith("cluster") or not line.strip():
            continue
        else:
            sys.exit(f"unread line in {path}: {line}")
    if not spares or not connections or not rerouted:
        sys.exit(f"{path} lacks spares, connections or rerouted nets")
    return spares, connections, rerouted


def net_routes(path):
    """Routed segments of every regular net, as sets of (layer, text) pairs, and the special nets' text."""
    routes = {}
    special = []
    section = None
    name = None
    for line in open(path):
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in ("NETS", "SPECIALNETS"):
            section = word
            continue
        if word == "END" and line.split()[1:2] == [section]:
            section = None
            continue
        if section == "SPECIALNETS":
            special.append(line)
        elif section == "NETS":
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                routes[name] = set()
                continue
            match = re.match(r"^[+]?\s*(?:ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?$", text.lstrip("+ "))
            if match and name:
                routes[name].add((match.group(1), match.group(2)))
    if not routes:
        sys.exit(f"no routed nets in {path}")
    return routes, special


def layers_of(segment):
    layer, rest = segment
    found = {layer}
    for via in re.findall(r"\bVIA(\d)(\d)\w*", rest):
        found.add(f"V{via[0]}")
    return found


def slacks(folder):
    """Worst slack of each data end per corner and side from sign-off's timing facts of functional mode."""
    found = {}
    for corner in ("SS", "FF"):
        path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
        if not path.exists():
            sys.exit(f"no timing facts: {path}")
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            side, value, end = fields[1], float(fields[4]), fields[5]
            if END_PATTERN.match(end):
                key = (end, corner, side)
                found[key] = min(found.get(key, value), value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-signoff", required=True)
    parser.add_argument("--after-signoff", required=True)
    arguments = parser.parse_args()

    spares, connections, rerouted = read_changes(arguments.changes)
    print("Spares used")
    for spare in spares:
        print(f"  {spare}")
    print(f"\nConnections changed: {len(connections)}")
    for connection in connections:
        print(f"  {connection}")

    before, before_special = net_routes(arguments.before_def)
    after, after_special = net_routes(arguments.after_def)
    changed_nets = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    layers = set()
    for name in changed_nets:
        for segment in before.get(name, set()) ^ after.get(name, set()):
            layers |= layers_of(segment)
    print(f"\nNets whose wiring changed: {len(changed_nets)} ({len(rerouted)} routed again by the round)")
    for name in changed_nets:
        print(f"  {name}")
    print(f"Layers with changed wiring: {', '.join(sorted(layers, key=lambda l: (l[1:], l[0])))}")
    print(f"Supply and special nets: {'unchanged' if before_special == after_special else 'CHANGED'}")

    old = slacks(arguments.before_signoff)
    new = slacks(arguments.after_signoff)
    ends = sorted({key[0] for key in new} | {key[0] for key in old})
    if not ends:
        sys.exit("no changed end in sign-off's timing facts")
    print("\nSign-off slack at the changed ends, functional mode (ps): setup SS, hold FF, before -> after")
    for end in ends:
        cells = []
        for corner, side in (("SS", "max"), ("FF", "min")):
            values = [store.get((end, corner, side)) for store in (old, new)]
            cells.append(" -> ".join("-" if value is None else f"{value * 1000:.1f}" for value in values))
        print(f"  {end:52s} {cells[0]:>18s}   {cells[1]:>18s}")
    worst = {side: min(value for key, value in new.items() if key[2] == side) for side in ("max", "min")}
    print(f"Worst after: setup {worst['max'] * 1000:.1f} ps, hold {worst['min'] * 1000:.1f} ps")


if __name__ == "__main__":
    main()
