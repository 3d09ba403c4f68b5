#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from pathlib import Path

# Orientations that keep a memory's M4 pins on horizontal tracks, and the side its pins face in each
PIN_SIDE_OF_MEMORY = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

TARGETS = {
    "attnpool_slice": {
        "memory": "fakeram7_64x256",
        "memories": 4,
        "memory_rows": 2,
        "channel_um": (10.0, 20.0),
        # utilization as the specification defines it, held at placement to within 3 points
        "utilization_pct": 53.0,
        "utilization_tolerance_pct": 3.0,
        "block_north_gap_um": 5.0,
        "max_layer": "M6",
        "supply_layer": "M6",
        "chains": range(0, 20),
        "chain_flops": 800,
        "unchained_flops": 0,
        "sides": [("q_*", "north"), ("r_*", "north"), ("*", "south")],
    },
    "attnpool": {
        "memory": "fakeram_256x128",
        "memories": 16,
        "memory_rows": 1,
        "channel_um": (5.0, 20.0),
        "slice": "attnpool_slice",
        "slices": 4,
        "slice_gap_um": (11.0, 13.0),
        "max_layer": "M7",
        "supply_layer": "M9",
        "chains": range(80, 94),
        "chain_flops": 800,
        "slice_chains": 20,
        "sides": [("hist_*", "west"), ("cand_*", "north"), ("res_*", "east"), ("*", "south")],
    },
}

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(S?DFF|SDF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")

# cells of one spare cluster by role
SPARE_ROLES = {
    "tiehi": "TIEHIx1", "tielo": "TIELOx1", "inv0": "INVx2", "inv1": "INVx2", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "and2": "AND2x2", "or2": "OR2x2", "aoi22": "AOI22x1", "xor2": "XOR2x1", "dff0": "DFFHQNx1", "dff1": "DFFHQNx1",
    "buf": "BUFx2",
}
SPARE_TIES = {"tiehi": ("H", "one"), "tielo": ("L", "zero")}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


class CannotCheck(Exception):
    pass


# LEF: sizes, classes and pin directions
def read_lef(paths):
    macros, sites = {}, {}
    for path in paths:
        macro = site = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "subclass": "", "pins": {}}
                macros[words[1]] = macro
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] in macros and macros[words[1]] is macro:
                    macro = None
                elif words[1] == site:
                    site = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and pin is None:
                macro["class"] = words[1]
                macro["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else ""
            elif words[0] == "DIRECTION" and macro is not None and pin:
                macro["pins"][pin] = words[1]
    return macros, sites


# DEF: outline, rows, components, pins, blockages and nets
def sections(text, name):
    return re.findall(rf"^\s*{name}\b[^;]*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)


def statements(body):
    return [part.split() for part in body.split(";") if part.strip()]


def points(tokens):
    values = []
    for i, token in enumerate(tokens):
        if token == "(" and i + 2 < len(tokens):
            values.append((tokens[i + 1], tokens[i + 2]))
    return values


def read_def(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CannotCheck(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units[1])
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise CannotCheck(f"{path} has no DIEAREA")
    corners = [(float(x) / scale, float(y) / scale) for x, y in points(die[1].split())]
    design = {
        "die": (min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners)),
        "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": set(), "supply_layers": set(),
    }

    for row in re.findall(r"^\s*ROW\s+([^;]*);", text, re.M):
        tokens = row.split()
        count = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+([\d.]+)\s+([\d.]+))?", row)
        design["rows"].append({
            "site": tokens[1], "x": float(tokens[2]) / scale, "y": float(tokens[3]) / scale,
            "count": (int(count[1]), int(count[2])) if count else (1, 1),
            "step": (float(count[3]) / scale, float(count[4]) / scale) if count and count[3] else (0.0, 0.0),
        })

    for body in sections(text, "COMPONENTS"):
        for tokens in statements(body):
            if tokens[0] != "-":
                continue
            component = {"master": tokens[2], "status": None, "at": None, "orient": None, "halo": None}
            for i, token in enumerate(tokens):
                if token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("PLACED", "FIXED", "COVER"):
                    component["status"] = tokens[i + 1]
                    component["at"] = (float(tokens[i + 3]) / scale, float(tokens[i + 4]) / scale)
                    component["orient"] = tokens[i + 6]
                if token == "+" and i + 1 < len(tokens) and tokens[i + 1] == "HALO":
                    values = [value for value in tokens[i + 2:i + 7] if value != "SOFT"][:4]
                    component["halo"] = tuple(float(value) / scale for value in values)
            design["components"][tokens[1].replace("\\", "")] = component

    for body in sections(text, "PINS"):
        for tokens in statements(body):
            if tokens[0] != "-":
                continue
            words = " ".join(tokens)
            use = re.search(r"\+\s+USE\s+(\w+)", words)
            at = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", words)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", words)
            design["pins"][tokens[1].replace("\\", "")] = {
                "use": use[1] if use else "SIGNAL",
                "at": (float(at[1]) / scale, float(at[2]) / scale) if at else None,
                "layers": layers,
            }

    for body in sections(text, "BLOCKAGES"):
        for tokens in statements(body):
            if tokens[:2] != ["-", "PLACEMENT"]:
                continue
            words = " ".join(tokens)
            partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", words)
            density = 100.0 if "+ SOFT" in words else float(partial[1]) if partial else 0.0
            corners = [(float(x) / scale, float(y) / scale) for x, y in points(tokens)]
            for first, second in zip(corners[0::2], corners[1::2]):
                box = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
                design["blockages"].append((box, density))

    for body in sections(text, "NETS"):
        for tokens in statements(body):
            if tokens[0] != "-":
                continue
            name = tokens[1].replace("\\", "")
            end = tokens.index("+") if "+" in tokens else len(tokens)
            pins = [(tokens[i + 1].replace("\\", ""), tokens[i + 2].replace("\\", ""))
                    for i in range(2, end - 2) if tokens[i] == "(" and tokens[i + 1] != ")"]
            design["nets"][name] = pins
            design["routed_layers"] |= set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", " ".join(tokens[end:])))

    for body in sections(text, "SPECIALNETS"):
        for tokens in statements(body):
            words = " ".join(tokens)
            design["supply_layers"] |= set(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW|RECT|POLYGON)\s+(M\d+|Pad)\b", words))
    return design


# make variables of the flow's settings, with $(NAME) references expanded
def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            if "?=" not in line or match[1] not in values:
                values[match[1]] = match[2]

    def expand(value, depth=0):
        if depth > 10:
            return value
        return re.sub(r"\$\((\w+)\)", lambda found: expand(values.get(found[1], os.environ.get(found[1], "")), depth + 1), value)

    return {name: expand(value) for name, value in values.items()}


# geometry
def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def grow(box, halo):
    left, bottom, right, top = halo
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def clip(box, limit):
    result = (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
    return result if result[0] < result[2] and result[1] < result[3] else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes):
    boxes = [box for box in boxes if box]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, end = 0.0, None
        for bottom, top in spans:
            if end is None or bottom > end:
                covered += top - bottom
                end = top
            elif top > end:
                covered += top - end
                end = top
        total += covered * (right - left)
    return total


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def orientation_name(orient):
    return {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}.get(orient, orient)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else 99


# memories: orientation, arrangement and the pin channels that they face
def check_memories(report, target, design, macros, core):
    placed = {name: part for name, part in design["components"].items() if part["master"] == target["memory"] and part["at"]}
    report.item("memories/count", len(placed) == target["memories"], f"{len(placed)} {target['memory']} placed, {target['memories']} planned")
    if not placed:
        return [], []
    wrong = {name: orientation_name(part["orient"]) for name, part in placed.items()
             if orientation_name(part["orient"]) not in PIN_SIDE_OF_MEMORY}
    report.item("memories/orientation", not wrong,
                "every memory in R0, MY, MX or R180" if not wrong else
                "orientations other than R0, MY, MX and R180: " + ", ".join(f"{name} {orient}" for name, orient in sorted(wrong.items())))
    boxes = {name: box_of(part, macros) for name, part in placed.items()}

    rows = []
    for name in sorted(boxes, key=lambda name: -boxes[name][1]):
        for row in rows:
            if abs(boxes[row[0]][1] - boxes[name][1]) < 1.0:
                row.append(name)
                break
        else:
            rows.append([name])
    report.item("memories/rows", len(rows) == target["memory_rows"],
                f"{len(rows)} rows of {', '.join(str(len(row)) for row in rows)} memories, {target['memory_rows']} planned")

    channels, faults = [], []
    low, high = target["channel_um"]
    for row in rows:
        row.sort(key=lambda name: boxes[name][0])
        if len(row) % 2:
            faults.append(f"a row of {len(row)} memories cannot be paired")
            continue
        for west, east in zip(row[0::2], row[1::2]):
            sides = (PIN_SIDE_OF_MEMORY.get(orientation_name(placed[west]["orient"])),
                     PIN_SIDE_OF_MEMORY.get(orientation_name(placed[east]["orient"])))
            gap = boxes[east][0] - boxes[west][2]
            if sides != ("east", "west"):
                faults.append(f"{west} and {east} do not face each other (pins {sides[0]} and {sides[1]})")
            elif not low <= gap <= high:
                faults.append(f"channel between {west} and {east} is {gap:.2f} um (planned {low:g} to {high:g})")
            else:
                channels.append((boxes[west][2], max(boxes[west][1], boxes[east][1]), boxes[east][0], min(boxes[west][3], boxes[east][3])))
    report.item("memories/pairs", not faults, f"{len(channels)} pairs facing a shared pin channel" if not faults else "; ".join(faults))

    if target["memory_rows"] > 1:
        top = max(box[3] for box in boxes.values())
        bottom = min(box[1] for box in boxes.values())
        heights = sum(boxes[row[0]][3] - boxes[row[0]][1] for row in rows)
        stacked = top - bottom - heights
        report.item("memories/block", core[3] - top <= target["block_north_gap_um"] and stacked <= target["block_north_gap_um"],
                    f"block {top - bottom:.1f} um tall, {core[3] - top:.2f} um below the core's north edge, "
                    f"{stacked:.2f} um between its rows")
    return list(boxes.items()), channels


def halo_of(part, settings):
    if part["halo"]:
        return part["halo"]
    values = [float(value) for value in settings.get("MACRO_PLACE_HALO", "").split()]
    if len(values) != 2:
        raise CannotCheck("no halo: the DEF has none and MACRO_PLACE_HALO is not two numbers")
    return (values[0], values[1], values[0], values[1])


def logic_cell(master, macros):
    return (macros[master]["class"] == "CORE" and not NOT_LOGIC.match(master)
            and macros[master]["subclass"] not in ("WELLTAP", "SPACER"))


def macro_halos(design, macros, settings):
    unknown = sorted({part["master"] for part in design["components"].values() if part["master"] not in macros})
    if unknown:
        raise CannotCheck(f"masters with no LEF: {', '.join(unknown[:5])}")
    return [grow(box_of(part, macros), halo_of(part, settings)) for part in design["components"].values()
            if part["at"] and macros[part["master"]]["class"] == "BLOCK"]


# utilization as the specification defines it: cell area over the core less macros, halos and pin channels
def free_area(core, halos, channels):
    excluded = union_area([clip(box, core) for box in halos + channels])
    return area(core) - excluded, excluded


# keep-outs, and the utilization
def check_area(report, target, design, macros, settings, core, channels):
    halos = macro_halos(design, macros, settings)
    cells = [(name, part) for name, part in design["components"].items()
             if part["at"] and macros[part["master"]]["class"] == "CORE"]

    inside = []
    for name, part in cells:
        box = box_of(part, macros)
        if any(overlap(box, halo) for halo in halos):
            inside.append(name)
    report.item("keepout/halos", not inside,
                f"no standard cell in a macro or its halo ({len(halos)} macros)" if not inside else
                f"{len(inside)} standard cells in a macro's halo, such as {', '.join(inside[:3])}")

    faults = []
    for channel in channels:
        middle = (channel[0] + channel[2]) / 2
        limits = [density for box, density in design["blockages"] if box[0] < middle < box[2] and overlap(box, channel)]
        used = sum(area(clip(box_of(part, macros), channel) or (0, 0, 0, 0)) for _, part in cells
                   if not NOT_LOGIC.match(part["master"])) / area(channel) * 100.0
        if not limits:
            faults.append(f"no placement blockage in the channel at x {channel[0]:.1f} to {channel[2]:.1f}")
        elif used > max(limits) + 0.5:
            faults.append(f"channel at x {channel[0]:.1f} to {channel[2]:.1f} holds {used:.1f}% cells, its blockage allows {max(limits):g}%")
    report.item("keepout/channels", not faults, f"{len(channels)} pin channels under placement blockages, "
                f"logic density within their limits" if not faults else "; ".join(faults))

    if "utilization_pct" not in target:
        return
    logic = sum(area(box_of(part, macros)) for _, part in cells if logic_cell(part["master"], macros))
    free, excluded = free_area(core, halos, channels)
    utilization = 100.0 * logic / free
    goal, tolerance = target["utilization_pct"], target["utilization_tolerance_pct"]
    report.item("utilization", abs(utilization - goal) <= tolerance,
                f"{utilization:.1f}% ({logic:.0f} um2 of cells over {free:.0f} um2: core {area(core):.0f} less "
                f"{excluded:.0f} of macros, halos and channels); planned {goal:g} +- {tolerance:g}%")


# ports on their edges and on signal layers
def check_pins(report, target, design, settings):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signal.items() if not pin["at"])
    wrong = []
    for name, pin in sorted(signal.items()):
        if not pin["at"]:
            continue
        x, y = pin["at"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        wanted = next(edge for pattern, edge in target["sides"] if fnmatch.fnmatchcase(name, pattern))
        if side != wanted or distance[side] > 2.0:
            wrong.append(f"{name} on the {side} edge, planned {wanted}")
    report.item("pins/placed", not unplaced, f"{len(signal)} ports placed" if not unplaced else
                f"{len(unplaced)} ports unplaced, such as {', '.join(unplaced[:3])}")
    report.item("pins/sides", not wrong, "every port on its planned edge" if not wrong else
                f"{len(wrong)} ports off their edge: {'; '.join(wrong[:5])}")

    highest, lowest = layer_index(settings.get("MAX_ROUTING_LAYER")), layer_index(settings.get("MIN_ROUTING_LAYER"))
    off = sorted({layer for pin in signal.values() for layer in pin["layers"] if not lowest <= layer_index(layer) <= highest})
    report.item("pins/layers", not off, "ports on routing layers" if not off else f"ports on {', '.join(off)}, outside the routing layers")


# routing layers of the flow, and any wires in the DEF
def check_layers(report, target, design, settings):
    highest = settings.get("MAX_ROUTING_LAYER")
    lowest = settings.get("MIN_ROUTING_LAYER")
    report.item("layers/signal", highest == target["max_layer"] and layer_index(lowest) <= 2,
                f"MIN_ROUTING_LAYER {lowest}, MAX_ROUTING_LAYER {highest}; planned M1 to {target['max_layer']}")
    above = sorted(layer for layer in design["routed_layers"] if layer_index(layer) > layer_index(target["max_layer"]))
    report.item("layers/wires", not above, "no signal wire above " + target["max_layer"] if not above else
                f"signal wires on {', '.join(above)}")
    supply = sorted(layer for layer in design["supply_layers"] if layer_index(layer) > layer_index(target["supply_layer"]))
    report.item("layers/supply", not supply, f"supply wires on {', '.join(sorted(design['supply_layers'])) or 'no layer yet'}"
                if not supply else f"supply wires on {', '.join(supply)}, above {target['supply_layer']}")


# scan chains, traced from each scan_in port through the flops' SI and QN pins
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net

    def direction(self, instance, pin):
        master = self.design["components"].get(instance, {}).get("master")
        return self.macros.get(master, {}).get("pins", {}).get(pin)

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def next_stages(self, net):
        """The scan inputs and scan outputs that a net reaches, directly or through the buffers and inverters that
        repair may have put on it, however deep their tree."""
        found, nets, seen = [], [net], {net}
        while nets:
            following = []
            for current in nets:
                for instance, pin in self.design["nets"][current]:
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin))
                    elif self.direction(instance, pin) != "INPUT":
                        continue
                    elif pin == "SI" or pin.startswith("scan_in") and self.macros[self.master(instance)]["class"] == "BLOCK":
                        found.append((instance, pin))
                    elif PASS_THROUGH.match(self.master(instance)):
                        outputs = [name for name, way in self.macros[self.master(instance)]["pins"].items() if way == "OUTPUT"]
                        following += [self.net_of[(instance, name)] for name in outputs
                                      if (instance, name) in self.net_of and self.net_of[(instance, name)] not in seen]
            seen |= set(following)
            nets = following
        return found


def trace_chain(chain, netlist):
    net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
    if not net:
        return [], f"scan_in[{chain}] drives no net"
    flops, seen = [], set()
    while True:
        stages = netlist.next_stages(net)
        if len(stages) != 1:
            return flops, f"after {len(flops)} flops the chain reaches {len(stages)} scan inputs or outputs"
        instance, pin = stages[0]
        if instance == "PIN":
            if pin != f"scan_out[{chain}]":
                return flops, f"it ends at {pin}"
            return flops, None
        if netlist.macros[netlist.master(instance)]["class"] == "BLOCK" or instance in seen:
            return flops, f"it reaches {instance}/{pin}"
        seen.add(instance)
        flops.append(instance)
        outputs = [name for name, way in netlist.macros[netlist.master(instance)]["pins"].items() if way == "OUTPUT"]
        nets = [netlist.net_of[(instance, name)] for name in outputs if (instance, name) in netlist.net_of]
        if len(nets) != 1:
            return flops, f"{instance} drives {len(nets)} nets"
        net = nets[0]


def check_scan(report, target, design, macros, settings):
    domains = settings.get("SCAN_DOMAINS", "").split()
    planned = sum(int(last) - int(first) + 1 for first, last in zip(domains[1::3], domains[2::3]))
    report.item("scan/settings", planned == len(target["chains"]),
                f"SCAN_DOMAINS gives {planned} chains, planned {len(target['chains'])}")
    chained, faults, lengths = set(), [], []
    not_last = settings.get("SCAN_NOT_LAST", "").split()
    netlist = Netlist(design, macros)
    for chain in target["chains"]:
        flops, fault = trace_chain(chain, netlist)
        if fault:
            faults.append(f"chain {chain}: {fault}")
            continue
        lengths.append(len(flops))
        chained |= set(flops)
        if len(flops) > target["chain_flops"]:
            faults.append(f"chain {chain} holds {len(flops)} flops")
        if flops and any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in not_last):
            faults.append(f"chain {chain} ends on {flops[-1]}, a synchronizer's first stage")
    detail = (f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, at most {target['chain_flops']}"
              if lengths else "no chain")
    report.item("scan/chains", not faults, detail if not faults else "; ".join(faults[:5]))

    if "slice_chains" in target:
        faults = []
        for instance, part in sorted(design["components"].items()):
            match = re.search(r"(\d+)$", instance)
            if part["master"] != target["slice"] or not match:
                continue
            for i in range(target["slice_chains"]):
                chain = int(match[1]) * target["slice_chains"] + i
                # placement may buffer these nets, so both are traced through buffers and inverters
                inward = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
                if not inward or netlist.next_stages(inward) != [(instance, f"scan_in[{i}]")]:
                    faults.append(f"scan_in[{chain}] does not reach {instance}/scan_in[{i}] alone")
                outward = netlist.net_of.get((instance, f"scan_out[{i}]"))
                if not outward or netlist.next_stages(outward) != [("PIN", f"scan_out[{chain}]")]:
                    faults.append(f"{instance}/scan_out[{i}] does not reach scan_out[{chain}] alone")
        report.item("scan/slices", not faults, "slice chains wired to their ports" if not faults else "; ".join(faults[:5]))

    if "unchained_flops" in target:
        flops = [name for name, part in design["components"].items() if FLOP.match(part["master"])]
        spares = [name for name in flops if SPARE.match(name)]
        flops = [name for name in flops if not SPARE.match(name)]
        loose = sorted(name for name in flops if name not in chained)
        plain = sorted(name for name in flops if not SCAN_FLOP.match(design["components"][name]["master"]))
        report.item("scan/coverage", len(loose) <= target["unchained_flops"] and not plain,
                    f"{len(flops)} flops, {len(plain)} without scan, {len(loose)} on no chain" +
                    (f", such as {', '.join((plain or loose)[:3])}" if plain or loose else "") +
                    f"; {len(spares)} spare flops left off the chains")


# spare clusters: complete, fixed, inputs on their own tie nets, outputs open, in one or two abutting rows,
# clear of the die's edges
def check_spares(report, design, macros, settings):
    if "SPARE_PITCH" not in settings:
        return
    clusters = {}
    for name, part in design["components"].items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match[1]), {})[match[2]] = (name, part)
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    faults = []
    for index, cells in sorted(clusters.items()):
        missing = sorted(set(SPARE_ROLES) - set(cells))
        if missing:
            faults.append(f"spare_{index} has no {', '.join(missing)}")
        for role, (name, part) in sorted(cells.items()):
            master = part["master"]
            if role not in SPARE_ROLES or master != SPARE_ROLES[role] + "_ASAP7_75t_R":
                faults.append(f"{name} is a {master}")
                continue
            if part["status"] != "FIXED":
                faults.append(f"{name} is {part['status'] or 'unplaced'}, not fixed")
            for pin, way in macros[master]["pins"].items():
                net = net_of.get((name, pin))
                if pin in ("VDD", "VSS"):
                    continue
                if role in SPARE_TIES and pin == SPARE_TIES[role][0]:
                    wanted = f"spare_{index}_{SPARE_TIES[role][1]}"
                    if net != wanted:
                        faults.append(f"{name}/{pin} drives {net or 'no net'}, not {wanted}")
                elif way == "INPUT" and net not in (f"spare_{index}_one", f"spare_{index}_zero"):
                    faults.append(f"{name}/{pin} is on {net or 'no net'}, not on its cluster's tie nets")
                elif way == "OUTPUT" and net:
                    faults.append(f"{name}/{pin} drives {net}")
        for suffix in ("one", "zero"):
            strangers = [f"{instance}/{pin}" for instance, pin in design["nets"].get(f"spare_{index}_{suffix}", [])
                         if not instance.startswith(f"spare_{index}_")]
            if strangers:
                faults.append(f"spare_{index}_{suffix} reaches {', '.join(strangers[:3])}")
        placed = [(part["at"][1], part["at"][0], box_of(part, macros)) for _, part in cells.values()
                  if part["at"] and part["master"] in macros]
        rows = sorted({y for y, _, _ in placed})
        if len(rows) > 2 or (len(rows) == 2 and abs(rows[1] - rows[0] - (placed[0][2][3] - placed[0][2][1])) > 0.001):
            faults.append(f"spare_{index} stands in {len(rows)} rows, not in one or two adjacent ones")
        for y in rows:
            line = sorted((box for row_y, _, box in placed if row_y == y), key=lambda box: box[0])
            if any(abs(right[0] - left[2]) > 0.001 for left, right in zip(line, line[1:])):
                faults.append(f"spare_{index}: cells at y {y:.3f} do not abut")
    count = sum(len(cells) for cells in clusters.values())
    report.item("spares/clusters", bool(clusters) and not faults,
                f"{len(clusters)} clusters, {count} cells, each complete, fixed, tied and open" if clusters and not faults
                else "; ".join(faults[:5]) if faults else "no spare cluster")

    margin = float(settings.get("SPARE_EDGE_MARGIN", "0"))
    die = design["die"]
    near = []
    for index, cells in sorted(clusters.items()):
        boxes = [box_of(part, macros) for _, part in cells.values() if part["at"] and part["master"] in macros]
        if boxes:
            gap = min(min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]) for box in boxes)
            if gap < margin - 0.001:
                near.append(f"spare_{index} {gap:.2f} um from the die's edge")
    report.item("spares/edges", not near, f"every cluster at least {margin:g} um inside the die's edges" if not near
                else "; ".join(near[:5]))


# hardened slices at the top: one row in the north half above the memories, slice 0 at the west
def check_slices(report, target, design, macros, memories):
    memory_top = max((box[3] for _, box in memories), default=design["die"][1])
    placed = sorted(((name, part) for name, part in design["components"].items() if part["master"] == target["slice"] and part["at"]),
                    key=lambda item: item[1]["at"][0])
    faults = []
    if len(placed) != target["slices"]:
        faults.append(f"{len(placed)} slices placed, {target['slices']} planned")
    names = [name for name, _ in placed]
    if names != sorted(names, key=lambda name: int(re.search(r"(\d+)$", name)[1])):
        faults.append("slices out of order from west to east: " + ", ".join(names))
    for name, part in placed:
        if orientation_name(part["orient"]) != "R0":
            faults.append(f"{name} in {orientation_name(part['orient'])}")
        box = box_of(part, macros)
        if box[1] + box[3] < design["die"][1] + design["die"][3] or box[1] < memory_top:
            faults.append(f"{name} not in the north half above the history memories")
    low, high = target["slice_gap_um"]
    boxes = [box_of(part, macros) for _, part in placed]
    for (west, east), (name, _) in zip(zip(boxes, boxes[1:]), placed):
        if not low <= east[0] - west[2] <= high or abs(east[1] - west[1]) > 0.01:
            faults.append(f"{east[0] - west[2]:.2f} um east of {name}, planned {low:g} to {high:g} in one row")
    report.item("slices", not faults, f"{len(placed)} slices in R0, one row, west to east" if not faults else "; ".join(faults))


# core from CORE_AREA, or else the rows' extent
def core_of(design, sites, settings):
    if not design["rows"]:
        raise CannotCheck("the DEF has no rows")
    boxes = []
    for row in design["rows"]:
        width, height = sites[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + max(row["count"][0] * row["step"][0], width), row["y"] + height))
    rows = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_setting = [float(value) for value in settings.get("CORE_AREA", "").split()]
    return (tuple(core_setting) if len(core_setting) == 4 else rows), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the platform's")
    args = parser.parse_args()

    report = Report()
    try:
        target = TARGETS[args.level]
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
        if not lefs:
            raise CannotCheck(f"no LEF in {platform}")
        macros, sites = read_lef(lefs)
        settings = read_settings(args.config)
        design = read_def(args.def_file)

        core, rows = core_of(design, sites, settings)
        core_setting = [float(value) for value in settings.get("CORE_AREA", "").split()]
        die_setting = [float(value) for value in settings.get("DIE_AREA", "").split()]
        print(f"{args.level}: die {design['die'][2] - design['die'][0]:.2f} x {design['die'][3] - design['die'][1]:.2f} um, "
              f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(design['components'])} instances")
        inside = core[0] - 0.01 <= rows[0] and core[1] - 0.01 <= rows[1] and rows[2] <= core[2] + 0.01 and rows[3] <= core[3] + 0.01
        same_die = len(die_setting) != 4 or max(abs(a - b) for a, b in zip(die_setting, design["die"])) < 0.01
        report.item("outline", inside and same_die,
                    f"die {' '.join(f'{value:g}' for value in design['die'])} and rows within the core {' '.join(f'{value:g}' for value in core)}"
                    if inside and same_die else
                    f"the DEF's die {design['die']} or rows {rows} disagree with DIE_AREA {die_setting} and CORE_AREA {core_setting}")

        memories, channels = check_memories(report, target, design, macros, core)
        if "slice" in target:
            check_slices(report, target, design, macros, memories)
        check_area(report, target, design, macros, settings, core, channels)
        check_pins(report, target, design, settings)
        check_layers(report, target, design, settings)
        check_scan(report, target, design, macros, settings)
        check_spares(report, design, macros, settings)
    except (CannotCheck, OSError, KeyError, ValueError, IndexError) as error:
        report.item("run", False, f"the check could not run: {error}")

    print(f"floorplan {args.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
