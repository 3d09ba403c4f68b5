#!/usr/bin/env python3
"""Cells per unit of both levels, synthesized and placed, as tables for the specification."""

import argparse
import collections
import os
import re
import sys
import textwrap

ESTIMATES = {"attnpool_slice": 28000, "attnpool": 17000}
SLICE_COPIES = 4

# Cells that the layout adds are named by kind. Synthesized cells keep their netlist names.
ADDED_KINDS = [
    ("Clock tree buffers", re.compile(r"^(clkbuf_|clkload\d|clock_trim_|slice_feed_|memory_clock_|memory_feed_)")),
    ("Hold buffers", re.compile(r"^hold\d+$")),
    ("Repair buffers", re.compile(r"^(rebuffer|load_slew|max_length|wire)\d+$")),
    ("Logic rebuilt by repair", re.compile(r"^remap\d+$")),
    ("Port buffers", re.compile(r"^(input|output)\d+$")),
]
PHYSICAL_KINDS = [
    ("Spare cells", re.compile(r"^spare_\d+_")),
    ("Tap and edge cells", re.compile(r"^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)")),
    ("Fill and decap cells", re.compile(r"^FILLER_")),
]
BUFFER_KINDS = ("Hold buffers", "Repair buffers", "Port buffers")
PLACES = ("memory", "slice", "scan", "port", "logic", "none")
PLACE_HEADINGS = ("Memory pins", "Slice pins", "Scan inputs", "Ports", "Other logic", "No load")
LEVEL_LOGIC = "Level logic outside the units"

NETLIST_CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
NETLIST_PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign"}
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CannotCount(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    """Unit of an instance name, with the index of generated copies dropped, or None at the level itself."""
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])


def array_of(name):
    path = name.split(".", 1)[1] if "." in name else name
    path = path.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", path)


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and master["class"] is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise CannotCount("no cells in the LEF files")
    return masters


def read_netlist(path, masters):
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = NETLIST_CELL.match(line)
            if match and match.group(1) not in NOT_CELLS:
                master, name = match.group(1), plain(match.group(2))
                if master not in masters:
                    raise CannotCount(f"{path}: {name} is a {master}, which no LEF defines")
                current = {"master": master, "pins": {}}
                cells[name] = current
                continue
            if current is not None:
                pin = NETLIST_PIN.match(line)
                if pin:
                    current["pins"][pin.group(1)] = pin.group(2).strip()
                elif line.strip() == ");":
                    current = None
    if not cells:
        raise CannotCount(f"{path} has no cell instances")
    return cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def synthesized_counts(cells, masters):
    register_outputs = {cell["pins"].get("QN") for cell in cells.values() if is_register(cell["master"])}
    register_outputs.discard(None)
    units = collections.defaultdict(lambda: {"cells": 0, "registers": 0, "inverters": 0, "adders": 0,
                                             "arrays": collections.Counter(), "copies": set()})
    for name, cell in cells.items():
        master = cell["master"]
        if masters[master]["class"] == "BLOCK":
            continue
        unit = units[unit_of(name)]
        unit["cells"] += 1
        if "." in name:
            unit["copies"].add(name.split(".", 1)[0])
        if is_register(master):
            unit["registers"] += 1
            unit["arrays"][array_of(name)] += 1
        elif master.startswith("INV") and cell["pins"].get("A") in register_outputs:
            unit["inverters"] += 1
        elif master.startswith("FA"):
            unit["adders"] += 1
    return units


def read_def(path):
    """Components, nets and port directions of a DEF, each section checked against its declared count."""
    components = {}
    nets = []
    directions = {}
    declared = {}
    section = None
    connections = None
    port = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                    directions[port] = None
                if "DIRECTION" in words:
                    directions[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    connections = []
                    nets.append(connections)
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif connections is not None and words[0] not in ("+", "NEW"):
                    text = line
                else:
                    connections = None
                    continue
                ended = re.search(r"(^|\s)[+;]", text)
                for instance, pin in DEF_CONNECTION.findall(text[:ended.start()] if ended else text):
                    connections.append((plain(instance), pin))
                if ended:
                    connections = None
    for section, found in (("COMPONENTS", len(components)), ("NETS", len(nets)), ("PINS", len(directions))):
        if section not in declared:
            raise CannotCount(f"{path} has no {section} section")
        if declared[section] != found:
            raise CannotCount(f"{path}: {section} declares {declared[section]} and holds {found}")
    return components, nets, directions


def kind_of(name, kinds):
    for label, pattern in kinds:
        if pattern.match(name):
            return label
    return None


def placed_counts(components, masters, synthesized, units):
    placed = collections.Counter()
    kinds = {}
    for name, master in components.items():
        if master not in masters:
            raise CannotCount(f"{name} is a {master}, which no LEF defines")
        if masters[master]["class"] == "BLOCK":
            kinds[name] = "Slices" if master == "attnpool_slice" else "Memories"
        elif "." in name:
            unit = unit_of(name)
            if unit not in units:
                raise CannotCount(f"{name} belongs to no synthesized unit")
            kinds[name] = ("unit", unit)
        elif name in synthesized:
            kinds[name] = ("unit", None)
        else:
            kinds[name] = kind_of(name, ADDED_KINDS) or kind_of(name, PHYSICAL_KINDS)
            if kinds[name] is None:
                raise CannotCount(f"cannot tell what kind of cell {name} ({master}) is")
        placed[kinds[name]] += 1
    return placed, kinds


def buffer_places(components, nets, directions, masters, kinds):
    """Sorts each added buffer by the pins it drives, through further added buffers, and by its net's driver."""
    buffers = {name for name, kind in kinds.items() if kind in BUFFER_KINDS}
    output_net = {}
    input_net = {}
    for index, connections in enumerate(nets):
        for instance, pin in connections:
            if instance in buffers:
                (output_net if pin == "Y" else input_net)[instance] = index
    for name in buffers:
        if name not in output_net or name not in input_net:
            raise CannotCount(f"buffer {name} has no A or no Y connection")

    def place_of(instance, pin):
        if instance == "PIN":
            return "port"
        if instance not in components:
            raise CannotCount(f"a net connects {instance}, which is no component")
        master = masters[components[instance]]
        if master["class"] == "BLOCK":
            return "slice" if components[instance] == "attnpool_slice" else "memory"
        return "scan" if pin == "SI" else "logic"

    def is_driver(instance, pin):
        if instance == "PIN":
            return directions.get(pin) == "INPUT"
        return masters[components[instance]]["pins"].get(pin) == "OUTPUT"

    sinks = {}

    def sink_places(buffer):
        pending = [buffer]
        while pending:
            name = pending[-1]
            children = [instance for instance, pin in nets[output_net[name]] if instance in buffers and pin == "A"]
            waiting = [child for child in children if child not in sinks]
            if waiting:
                if any(child in pending for child in waiting):
                    raise CannotCount(f"buffer loop through {name}")
                pending.extend(waiting)
                continue
            pending.pop()
            places = set()
            for instance, pin in nets[output_net[name]]:
                if instance in buffers and pin == "A":
                    places |= sinks[instance]
                elif instance != name:
                    places.add(place_of(instance, pin))
            sinks[name] = places
        return sinks[buffer]

    def root_driver(buffer):
        name = buffer
        for _ in range(len(buffers) + 1):
            connections = nets[input_net[name]]
            upstream = [instance for instance, pin in connections if instance in buffers and pin == "Y"]
            if not upstream:
                drivers = [(instance, pin) for instance, pin in connections
                           if instance not in buffers and is_driver(instance, pin)]
                if not drivers:
                    raise CannotCount(f"the net above buffer {buffer} has no driver")
                return drivers[0]
            name = upstream[0]
        raise CannotCount(f"buffer loop above {buffer}")

    def driver_label(instance, pin):
        if instance == "PIN":
            return "Input ports"
        kind = kinds[instance]
        if kind in ("Memories", "Slices"):
            return kind
        if isinstance(kind, tuple):
            return f"``{kind[1]}``" if kind[1] else LEVEL_LOGIC
        return kind

    by_place = collections.defaultdict(collections.Counter)
    by_driver = collections.defaultdict(collections.Counter)
    for name in sorted(buffers):
        served = sink_places(name)
        driver = root_driver(name)
        ends = served | {place_of(*driver)}
        if not served:
            place = "none"
        elif "memory" in ends:
            place = "memory"
        elif "slice" in ends:
            place = "slice"
        elif served == {"scan"}:
            place = "scan"
        elif "port" in ends:
            place = "port"
        else:
            place = "logic"
        by_place[kinds[name]][place] += 1
        by_driver[kinds[name]][driver_label(*driver)] += 1
    return by_place, by_driver


def number(value):
    return f"{value:,}"


def list_table(title, headings, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [headings] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def level_rows(units, placed):
    rows = []
    names = sorted((unit for unit in units if unit is not None), key=lambda unit: -units[unit]["cells"])
    for unit in names + [None]:
        counts = units[unit]
        if unit is None:
            label = LEVEL_LOGIC
        elif len(counts["copies"]) > 1:
            label = f"``{unit}`` ({len(counts['copies'])} copies)"
        else:
            label = f"``{unit}``"
        array, size = min(counts["arrays"].items(), key=lambda item: (-item[1], item[0]), default=("", 0))
        rows.append([label, number(counts["cells"]), number(counts["registers"]),
                     f"``{array}`` ({number(size)})" if size else "",
                     number(counts["inverters"]), number(counts["adders"]), number(placed[("unit", unit)])])
    logic = sum(units[unit]["cells"] for unit in units)
    logic_placed = sum(placed[("unit", unit)] for unit in units)
    total = {key: sum(units[unit][key] for unit in units) for key in ("registers", "inverters", "adders")}
    rows.append(["All synthesized logic", number(logic), number(total["registers"]), "",
                 number(total["inverters"]), number(total["adders"]), number(logic_placed)])
    added = 0
    for label, _ in ADDED_KINDS:
        rows.append([label, "", "", "", "", "", number(placed[label])])
        added += placed[label]
    rows.append(["Placed cells", number(logic), "", "", "", "", number(logic_placed + added)])
    for label in [label for label, _ in PHYSICAL_KINDS] + ["Memories", "Slices"]:
        if placed[label]:
            rows.append([f"{label} (not counted)", "", "", "", "", "", number(placed[label])])
    return rows, logic, logic_placed + added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", default="top-11 / slice final of commit 5a508e1")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        levels = {}
        for level, netlist, layout in (("attnpool_slice", arguments.slice_netlist, arguments.slice_def),
                                       ("attnpool", arguments.top_netlist, arguments.top_def)):
            cells = read_netlist(netlist, masters)
            units = synthesized_counts(cells, masters)
            components, nets, directions = read_def(layout)
            placed, kinds = placed_counts(components, masters, cells, units)
            places, drivers = buffer_places(components, nets, directions, masters, kinds)
            rows, synthesized, total = level_rows(units, placed)
            levels[level] = {"rows": rows, "synthesized": synthesized, "placed": total, "places": places,
                             "drivers": drivers}
            print(f"{level}: {synthesized} synthesized, {total} placed", file=sys.stderr)
    except (CannotCount, OSError) as error:
        sys.exit(f"cell_table: {error}")

    inputs = ", ".join(os.path.relpath(path) for path in (arguments.slice_netlist, arguments.top_netlist,
                                                           arguments.slice_def, arguments.top_def))
    comment = textwrap.wrap(f"Generated by scripts/cell_table.py (make cell-table) from {inputs}. Do not edit.",
                            width=110, break_on_hyphens=False)
    lines = [".. " + comment[0]] + ["   " + line for line in comment[1:]]
    lines += ["", f"Counts from run {arguments.run}.", ""]

    summary = []
    for level, counts in levels.items():
        summary.append([f"``{level}``", number(ESTIMATES[level]), number(counts["synthesized"]),
                        number(counts["placed"]), f"{counts['placed'] / ESTIMATES[level]:.2f}"])
    copies = {"attnpool_slice": SLICE_COPIES, "attnpool": 1}
    block = {key: sum(copies[level] * levels[level][key] for level in levels) for key in ("synthesized", "placed")}
    estimate = sum(copies[level] * ESTIMATES[level] for level in levels)
    summary.append([f"Block, {SLICE_COPIES} slices and the top", number(estimate), number(block["synthesized"]),
                    number(block["placed"]), f"{block['placed'] / estimate:.2f}"])
    lines += list_table("Cells per level", ["Level", "Estimate", "Synthesized", "Placed", "Placed over estimate"],
                        summary, [30, 15, 15, 15, 25])

    headings = ["Unit or kind", "Synthesized", "Registers", "Largest register array", "Inverters after registers",
                "Full adders", "Placed"]
    for level, counts in levels.items():
        lines += list_table(f"Cells of ``{level}``", headings, counts["rows"], [24, 11, 10, 25, 10, 9, 11])

    rows = []
    for level, counts in levels.items():
        for kind in BUFFER_KINDS:
            served = counts["places"][kind]
            rows.append([f"``{level}``, {kind[0].lower()}{kind[1:]}"] + [number(served[place]) for place in PLACES]
                        + [number(sum(served.values()))])
    lines += list_table("Added buffers by the pins they serve", ["Level and kind", *PLACE_HEADINGS, "All"], rows,
                        [28, 10, 10, 10, 10, 10, 10, 12])

    columns = [(level, kind) for level in levels for kind in ("Hold buffers", "Repair buffers")]
    labels = {label for level, kind in columns for label in levels[level]["drivers"][kind]}

    def buffers_behind(label):
        return sum(levels[level]["drivers"][kind][label] for level, kind in columns)

    rows = [[label] + [number(levels[level]["drivers"][kind][label]) for level, kind in columns]
            for label in sorted(labels, key=lambda label: (-buffers_behind(label), label))]
    lines += list_table("Hold and repair buffers by the driver of their net",
                        ["Driver"] + [f"``{level}``, {kind.split()[0].lower()}" for level, kind in columns], rows,
                        [32, 17, 17, 17, 17])

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
