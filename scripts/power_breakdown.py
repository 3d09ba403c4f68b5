#!/usr/bin/env python3
"""Power of one sign-off run by group of cells, as a reStructuredText table."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>[^)"]+)\)" \{(?P<toggles>\S+) (?P<duty>\S+)\}$')
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Each rule is (what it reads, pattern, group, label). The spare clusters come first, so that their flops count
# with them. Cell rules come next, so that a flop or a clock gate that repair renamed still counts as one. The name patterns are the flow's own (buffer_census.tcl, the clock
# tree, clock_trim.tcl, slice_clocks.tcl, memory_clocks.tcl, the ECO rounds) and the synthesized names.
RULES = [
    ("name", r"(spare)_\d+_", "spare cells", None),
    ("cell", r"(ICG)", "clock gates", None),
    ("cell", r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", "registers", None),
    ("cell", r"(FILLER|DECAP|TAPCELL)", "fill and tap", None),
    ("name", r"(clkbuf|clkload|clock_trim|slice_feed)_", "clock tree", None),
    ("name", r"(memory_clock|memory_feed)_", "memory clock buffers", None),
    ("name", r"(hold|eco_hold)\d", "hold buffers", None),
    ("name", r"(input|output)\d", "port buffers", None),
    ("name", r"(rebuffer|load_slew|max_length|wire|split)\d", "repair buffers", None),
    ("name", r"(remap)\d", "combinational logic", None),
    ("name", r"[^$]*\.", "combinational logic", "hierarchical name"),
    ("name", r".*\$", "combinational logic", "name with $"),
    ("name", r"_\d+_$", "combinational logic", "name _N_"),
]

GROUPS = ["clock tree", "memory clock buffers", "clock gates", "registers", "combinational logic", "repair buffers",
          "hold buffers", "port buffers", "spare cells", "fill and tap", "other"]


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: {text!r} is not a number")


def read_figures(run):
    path = Path(run) / "report.json"
    try:
        figures = json.loads(read_text(path))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise CannotRun(f"{path}: no figures")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CannotRun(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(run):
    path = Path(run) / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise CannotRun(f"{path}:1: not the instance table's header")
    instances = []
    for number_of_line, line in enumerate(lines[1:], 2):
        where = f"{path}:{number_of_line}"
        fields = line.split("\t")
        if len(fields) != 6:
            raise CannotRun(f"{where}: cannot parse {line[:80]!r}")
        name, cell = fields[:2]
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
            raise CannotRun(f"{where}: total_w is not the sum of its parts")
        instances.append((name, cell, internal * 1e3, switching * 1e3, leakage * 1e3))
    if not instances:
        raise CannotRun(f"{path}: no instances")
    return instances


def read_activity(run):
    path = Path(run) / "activity" / "activity.tcl"
    lines = read_text(path).splitlines()
    activity = {}
    for number_of_line, line in enumerate(lines, 1):
        where = f"{path}:{number_of_line}"
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise CannotRun(f"{where}: cannot parse {line[:80]!r}")
        name = re.sub(r"\\(.)", r"\1", match["name"])
        activity[name] = (number(match["toggles"], where), number(match["duty"], where))
    else:
        raise CannotRun(f"{path}: no loop that applies the activity after its {len(activity)} lines")

    # The file ends in one loop that hands the figures to the timer. Anything after that loop closes is unread.
    depth = 0
    for offset, line in enumerate(lines[number_of_line - 1:]):
        depth += line.count("{") - line.count("}")
        if depth == 0 and number_of_line + offset != len(lines):
            raise CannotRun(f"{path}:{number_of_line + offset + 1}: cannot parse {lines[number_of_line + offset][:80]!r}")
    if depth != 0:
        raise CannotRun(f"{path}: the closing loop is cut short")
    if not activity:
        raise CannotRun(f"{path}: no activity")
    return activity


def read_clock_energy(run, cells):
    """Energy in pJ that each memory's view charges for a rise and for a fall of its clock pin."""
    energy = {}
    for path in sorted((Path(run) / "power").glob("macro*.lib")):
        text = read_text(path)
        for cell in cells:
            start = re.search(rf'\bcell\s*\(\s*"?{cell}"?\s*\)', text)
            if not start:
                continue
            if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
                    not re.search(r'voltage_unit\s*:\s*"1V"', text):
                raise CannotRun(f"{path}: energy is not in pJ (load unit 1 pF, voltage unit 1 V)")
            pin = re.compile(r'pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n\s*(pin|bus)\s*\(', re.S).search(text, start.end())
            parts = [re.search(rf'{edge}_power\s*\([^)]*\)\s*\{{[^}}]*values\s*\(\s*"([^"]+)"', pin[1]) if pin else None
                     for edge in ("rise", "fall")]
            if None in parts:
                raise CannotRun(f"{path}: no rise and fall power on the clock pin of {cell}")
            energy[cell] = [max(number(value, str(path)) for value in part[1].split(",")) for part in parts]
    missing = sorted(set(cells) - set(energy))
    if missing:
        raise CannotRun(f"{run}/power: no view of {', '.join(missing)}")
    return energy


def read_macro_power(limits):
    try:
        table = tomllib.loads(read_text(limits))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{limits}: {error}")
    return table.get("power", {}).get("macro_mw", {})


# release 1.0 gave each memory a clock buffer, 1.1 a feed buffer ahead of its clock gate
def memory_clock_names(memory):
    stem = re.sub(r"[^A-Za-z0-9]+", "_", memory)
    return ["memory_clock_" + stem, "memory_feed_" + stem]


# A register on the port's full clock rate whose output changes in under 1% of the cycles is clocked for nothing
# in the other 99%.
def register_class(name, activity, port_toggles):
    clock = activity.get(f"{name}.CLK")
    output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
    if not clock or not output:
        return "no activity on CLK or Q"
    gating = "gated clock" if clock[0] < 0.99 * port_toggles else "free-running clock"
    holding = "output changes in under 1% of cycles" if output[0] < 0.01 * port_toggles / 2 else "busier"
    return f"{gating}, {holding}"


def breakdown(run, limits, blocks):
    figures = read_figures(run)
    instances = read_instances(run)
    activity = read_activity(run)
    macro_mw = read_macro_power(limits)
    block_runs = {cell: read_figures(folder) for cell, folder in blocks.items()}
    clock_energy = read_clock_energy(run, {cell for _, cell, *_ in instances if cell in macro_mw})
    clock = activity.get("clk")
    if not clock or clock[0] <= 0:
        raise CannotRun(f"{run}: no activity on the port clk")
    registers = defaultdict(lambda: [0, 0.0])
    by_name = {row[0]: row for row in instances}

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    patterns = Counter()
    strangers = Counter()
    memories, slices = [], []
    for name, cell, internal, switching, leakage in instances:
        if cell in macro_mw:
            where = f"{run}: activity of {name}"
            if f"{name}.ce_in" not in activity or f"{name}.clk" not in activity:
                raise CannotRun(f"{where}.ce_in or .clk is missing")
            ce_toggles, ce_duty = activity[f"{name}.ce_in"]
            clock_toggles, _ = activity[f"{name}.clk"]
            if clock_toggles <= 0:
                raise CannotRun(f"{where}.clk: the memory's clock never toggles")
            clock_pin = clock_toggles / 2 * sum(clock_energy[cell]) * 1e-9
            found = [sum(by_name[buffer][2:]) for buffer in memory_clock_names(name) if buffer in by_name]
            buffer = sum(found) if found else None
            memories.append((name, cell, internal, switching, leakage, float(macro_mw[cell]), ce_duty,
                             ce_toggles / clock_toggles, clock_pin, buffer))
            patterns[f"memory cell {cell}"] += 1
            continue
        if cell in block_runs:
            block = block_runs[cell]
            parts = [block["internal_power_mw"], block["switching_power_mw"], block["leakage_power_mw"]]
            slices.append((name, cell, *parts, block["power_mw"] - sum(parts)))
            patterns[f"hardened block {cell}"] += 1
            continue

        rule, group = "no rule", "other"
        if KIT_CELL.search(cell):
            for reads, pattern, to, label in RULES:
                match = re.match(pattern, cell if reads == "cell" else name)
                if match:
                    rule, group = label or f"{reads} {match[1]}*", to
                    break
        patterns[f"{rule}: {group}"] += 1
        if group == "registers":
            register = registers[register_class(name, activity, clock[0])]
            register[0] += 1
            register[1] += internal + switching + leakage
        if not KIT_CELL.search(cell):
            strangers[cell] += 1
        row = groups[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage

    # sums against the run's own figures
    liberty = [sum(row[index] for row in groups.values()) + sum(memory[index + 1] for memory in memories)
               for index in (1, 2, 3)]
    total = (sum(liberty) + sum(memory[5] for memory in memories)
             + sum(sum(block[2:6]) for block in slices))
    checks = [("internal_power_mw", liberty[0]), ("switching_power_mw", liberty[1]),
              ("leakage_power_mw", liberty[2]), ("power_mw", total)]
    for figure, value in checks:
        if abs(value - figures[figure]) > TOLERANCE * abs(figures[figure]):
            unknown = ", ".join(f"{cell} ({count})" for cell, count in strangers.items())
            raise CannotRun(f"{run}: the groups add up to {value:.4f} mW against {figure} {figures[figure]:.4f} mW"
                            + (f"; no power known for {unknown}" if unknown else ""))
    return figures, groups, patterns, memories, slices, registers, total


def mw(value):
    return "none" if value is None else f"{value:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("limits", help="the configuration's limits file")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened block and the sign-off run folder of its own")
    parser.add_argument("--name", help="title of the table, by default the run folder's name")
    options = parser.parse_args()

    blocks = {}
    for entry in options.block:
        cell, _, folder = entry.partition("=")
        if not folder:
            parser.error(f"--block {entry}: expected CELL=RUN")
        blocks[cell] = folder

    name = options.name or Path(options.run).name
    try:
        figures, groups, patterns, memories, slices, registers, total = breakdown(options.run, options.limits, blocks)
    except CannotRun as error:
        print(f"FAIL power breakdown {name}: {error}", file=sys.stderr)
        return 1

    header = ["Group", "Cells", "Internal", "Switching", "Leakage", "Fixed or own run", "Total"]
    rows = []
    for group in GROUPS:
        if group not in groups and group != "other":
            continue
        count, internal, switching, leakage = groups.get(group, [0, 0.0, 0.0, 0.0])
        label = "registers (clock pins included)" if group == "registers" else group
        rows.append([label, f"{count:,}", mw(internal), mw(switching), mw(leakage), "", mw(internal + switching + leakage)])
    for instance, cell, internal, switching, leakage, fixed, *_ in memories:
        rows.append([f"``{instance}`` ({cell})", "1", mw(internal), mw(switching), mw(leakage), mw(fixed),
                     mw(internal + switching + leakage + fixed)])
    for instance, cell, internal, switching, leakage, own in slices:
        rows.append([f"``{instance}`` ({cell})", "1", mw(internal), mw(switching), mw(leakage), mw(own),
                     mw(internal + switching + leakage + own)])
    rows.append(["**total**", "", "", "", "", "", f"**{mw(total)}**"])

    title = f"Power of {name} (mW)"
    lines = [title, "=" * len(title), "",
             f"Read from ``{options.run}``: power_mw {figures['power_mw']:.3f}, the groups add up to {total:.3f}.",
             "A memory's fixed power comes from the limits file, a hardened block's from its own run, whose",
             "memories' fixed power is the block's last column.", ""]
    lines += table("Power by group", header, rows)

    if memories:
        memory_rows = []
        for instance, cell, internal, switching, leakage, fixed, duty, rises, clock_pin, buffer in memories:
            memory_rows.append([f"``{instance}``", f"{duty:.4f}", f"{duty:.4f}", f"{rises:.4f}",
                                mw(internal + switching + leakage + fixed), mw(clock_pin), mw(buffer),
                                mw(clock_pin * (1 - duty)), mw(None if buffer is None else buffer * (1 - duty))])
        idle_pin = sum(memory[8] * (1 - memory[6]) for memory in memories)
        idle_buffer = sum((memory[9] or 0.0) * (1 - memory[6]) for memory in memories)
        memory_rows.append(["**all**", "", "", "", mw(sum(sum(memory[2:6]) for memory in memories)),
                            mw(sum(memory[8] for memory in memories)), mw(sum(memory[9] or 0.0 for memory in memories)),
                            mw(idle_pin), mw(idle_buffer)])
        lines += table("Memory accesses and clock power",
                       ["Memory", "ce_in duty", "Accesses per cycle", "ce_in rises per cycle", "Power",
                        "Clock pin", "Clock buffer", "Clock pin without access", "Clock buffer without access"],
                       memory_rows)
        lines += ["The select is launched by a flop on the memory's clock, so its duty is the share of cycles that",
                  "access the memory. The clock pin's power is the view's rise and fall energy at the pin's toggle",
                  "rate. The last two columns are what the memory and its clock buffer draw in cycles without an",
                  "access.", ""]

    register_rows = [[label, f"{count:,}", mw(power)] for label, (count, power) in sorted(registers.items())]
    lines += table("Registers by clock and activity", ["Registers", "Cells", "Power"], register_rows)

    split = [["clock", mw(figures["clock_power_mw"])], ["sequential", mw(figures["sequential_power_mw"])],
             ["combinational", mw(figures["combinational_power_mw"])], ["macro", mw(figures["macro_power_mw"])]]
    lines += table("Sign-off's own split", ["Figure", "mW"], split)
    lines += table("Name patterns", ["Pattern", "Instances"], [[label, f"{count:,}"] for label, count in
                                                                sorted(patterns.items())])
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
