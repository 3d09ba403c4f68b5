#!/usr/bin/env python3
"""Shifts a pseudo-random sequence through every scan chain of a gate-level netlist in the simulator."""

import argparse
import glob
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
NO_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# a comparison needs at least this many bits after the latency, so that no wrong latency can match by chance
MINIMUM_COMPARED = 64

# Sequential cells of the kit are written as tables that the simulator cannot read, so their function is
# written here from the kit's own description of each cell.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "SDFL": """module {name} (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module {name} (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "DFFLQN": """module {name} (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule
""",
    "DFFASRHQN": """module {name} (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
""",
}


class CannotCheck(Exception):
    pass


# structural netlist: ports, instances and the raw text of each connection
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def tokens_of(text):
    for match in TOKEN.finditer(text):
        if match.lastindex == 5:
            continue
        kind = ("name", "name", "constant", "number", None, "symbol")[match.lastindex - 1]
        yield kind, match[match.lastindex], match.start(), match.end()


def read_netlist(path):
    text = Path(path).read_text()
    tokens = list(tokens_of(text))
    modules = {}
    i = 0

    def range_at(i):
        if tokens[i][1] != "[":
            return None, i
        if tokens[i + 2][1] == "]":
            return (int(tokens[i + 1][1]), int(tokens[i + 1][1])), i + 3
        return (int(tokens[i + 1][1]), int(tokens[i + 3][1])), i + 5

    def bits(name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(i, module):
        """Reads a connection up to its closing parenthesis: the bits it names, most significant first."""
        result = []
        while tokens[i][1] != ")":
            kind, value = tokens[i][0], tokens[i][1]
            if kind == "name":
                width, following = range_at(i + 1)
                if width is not None:
                    result += bits(value, width)
                    i = following
                    continue
                result += bits(value, module.widths.get(value))
            elif kind == "constant":
                size, digits = value.split("'")
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
                number = int(digits.lstrip("sS")[1:].replace("_", ""), base)
                result += [f"1'b{(number >> bit) & 1}" for bit in range(int(size or 32) - 1, -1, -1)]
            elif value not in "{},":
                raise CannotCheck(f"{path}: cannot read '{value}' in a connection at character {tokens[i][2]}")
            i += 1
        return result, i

    while i < len(tokens):
        if tokens[i][1] != "module":
            i += 1
            continue
        module = Module(tokens[i + 1][1])
        modules[module.name] = module
        while tokens[i][1] != ";":
            i += 1
        i += 1
        while tokens[i][1] != "endmodule":
            word = tokens[i][1]
            if word in ("input", "output", "inout", "wire"):
                width, i = range_at(i + 1)
                while tokens[i][1] != ";":
                    if tokens[i][0] == "name":
                        module.widths[tokens[i][1]] = width
                        if word != "wire":
                            module.ports[tokens[i][1]] = (word, width)
                    i += 1
                i += 1
            elif tokens[i][0] == "name" and tokens[i + 1][0] == "name" and tokens[i + 2][1] == "(":
                instance = {"master": word, "name": tokens[i + 1][1], "pins": {}}
                i += 3
                while tokens[i][1] != ")":
                    if tokens[i][1] == ".":
                        pin = tokens[i + 1][1]
                        start = tokens[i + 2][3]
                        connection, i = expression(i + 3, module)
                        instance["pins"][pin] = (connection, (start, tokens[i][2]))
                    i += 1
                module.instances.append(instance)
                i += 2
            elif word == "assign":
                raise CannotCheck(f"{path}: assign statements are not read")
            else:
                raise CannotCheck(f"{path}: cannot read '{word}' in module {module.name} at character {tokens[i][2]}")
        i += 1
    return modules, text


def port_bits(module, port):
    direction, width = module.ports[port]
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


# static view of the chains: the scan flops whose scan input a chain reaches
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.sinks = {}
        self.results = {}

    def index(self, module):
        if module.name in self.sinks:
            return self.sinks[module.name]
        sinks = {}
        for instance in module.instances:
            master = instance["master"]
            for pin, (connection, _) in instance["pins"].items():
                if master in self.modules:
                    if not pin.startswith("scan_in"):
                        continue
                    names = port_bits(self.modules[master], pin)
                elif (PASS_THROUGH.match(master) or INVERTER.match(master)) and pin == "A":
                    names = [pin]
                elif SCAN_FLOP.match(master) and pin == "SI":
                    names = [pin]
                else:
                    continue
                for net, name in zip(connection, names):
                    sinks.setdefault(net, []).append((instance, name))
        self.sinks[module.name] = sinks
        return sinks

    def output_net(self, instance, pin):
        connection = instance["pins"].get(pin)
        return connection[0][0] if connection and connection[0] else None

    def trace(self, module, net):
        """Follows a net through buffers, inverters, scan flops and lower modules. Gives the scan flops reached
        in order, the output ports reached with the inversions up to each, and the forks seen."""
        key = (module.name, net)
        if key in self.results:
            return self.results[key]
        sinks = self.index(module)
        outputs = {name for port, (direction, _) in module.ports.items()
                   if direction == "output" and port.startswith("scan_out") for name in port_bits(module, port)}
        flops, ends, forks = [], [], []
        front = [(net, 0)]
        seen = {net}
        while front:
            following = []
            for current, parity in front:
                reached = []
                if current in outputs:
                    ends.append((current, parity))
                    reached.append(current)
                for instance, pin in sinks.get(current, []):
                    master = instance["master"]
                    if master in self.modules:
                        lower = self.modules[master]
                        inner_flops, inner_ends, inner_forks = self.trace(lower, pin)
                        flops += [f"{instance['name']}/{flop}" for flop in inner_flops]
                        forks += [f"{instance['name']}/{fork}" for fork in inner_forks]
                        reached.append(f"{instance['name']}/{pin}")
                        for port, inner_parity in inner_ends:
                            outer = instance["pins"].get(port.split("[")[0])
                            if not outer:
                                continue
                            bit = port_bits(lower, port.split("[")[0]).index(port)
                            following.append((outer[0][bit], parity ^ inner_parity))
                        continue
                    if SCAN_FLOP.match(master):
                        flops.append(instance["name"])
                        reached.append(instance["name"])
                        following.append((self.output_net(instance, "QN"), parity ^ 1))
                    else:
                        following.append((self.output_net(instance, "Y"), parity ^ bool(INVERTER.match(master))))
                if len(reached) > 1:
                    forks.append(f"{current} reaches {', '.join(reached)}")
            front = []
            for item in following:
                if item[0] and item[0] not in seen:
                    seen.add(item[0])
                    front.append(item)
        self.results[key] = (flops, ends, forks)
        return self.results[key]


def trace_chains(modules, top, chains):
    tracer = Tracer(modules)
    module = modules[top]
    result = {}
    for chain in chains:
        flops, ends, forks = tracer.trace(module, f"scan_in[{chain}]")
        own = [parity for port, parity in ends if port == f"scan_out[{chain}]"]
        others = sorted(port for port, _ in ends if port != f"scan_out[{chain}]")
        result[chain] = {"flops": flops, "parity": own[0] if own else None, "forks": forks, "others": others}
    return result


# chain edit for the self-test: one flop takes its scan input from the flop before the one it follows
def break_chain(edit_file, modules, text, top, out):
    settings = {}
    for line in Path(edit_file).read_text().splitlines():
        words = line.split("#")[0].split()
        if words:
            settings[words[0]] = words[1:]
    chain, bypassed = int(settings["chain"][0]), int(settings["bypass"][0])
    flops = trace_chains(modules, top, [chain])[chain]["flops"]
    if not 1 <= bypassed < len(flops):
        raise CannotCheck(f"{edit_file}: chain {chain} has {len(flops)} flops, so flop {bypassed} cannot be bypassed")
    by_name = {instance["name"]: instance for instance in modules[top].instances}
    skipped, follower = by_name[flops[bypassed - 1]], by_name[flops[bypassed]]
    source = skipped["pins"]["SI"][1]
    target = follower["pins"]["SI"][1]
    edited = text[:target[0]] + text[source[0]:source[1]] + text[target[1]:]
    path = os.path.join(out, "broken_" + os.path.basename(modules[top].source))
    Path(path).write_text(edited)
    print(f"edit: chain {chain} bypasses flop {bypassed} ({skipped['name']}), "
          f"whose scan input now also feeds {follower['name']}")
    return path


# cell models, generated into the build folder from the kit's and the project's
def read_models(paths):
    found = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", text, re.M | re.S):
            found[match[1]] = (match[0], path)
    return found


def module_ports(text):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)[1]
    return re.findall(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(\[[^\]]*\]\s*)?(\w+)", header)


def write_cells(masters, models_dir, out):
    kit = read_models(sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v"))))
    if not kit:
        raise CannotCheck(f"no cell models in {KIT_MODELS}")
    project = read_models(sorted(glob.glob(os.path.join(models_dir, "*.sv")) + glob.glob(os.path.join(models_dir, "*.v"))))
    used_files, cells, missing = set(), [], []
    for master in sorted(masters):
        rvt = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        family = re.match(r"^[A-Z]*", master)[0]
        if master in project:
            used_files.add(project[master][1])
        elif rvt in project:
            used_files.add(project[rvt][1])
            ports = module_ports(project[rvt][0])
            cells.append(f"module {master} ({', '.join(f'{way} {width}{name}' for way, width, name in ports)});\n"
                         f"  {rvt} model ({', '.join(f'.{name}({name})' for _, _, name in ports)});\nendmodule\n")
        elif family in SEQUENTIAL_MODELS:
            cells.append(SEQUENTIAL_MODELS[family].format(name=master))
        elif NO_FUNCTION.match(master):
            cells.append(f"module {master};\nendmodule\n")
        elif rvt in kit and "notifier" not in kit[rvt][0]:
            function = re.sub(r"\n\s*// Timing.*?endmodule", "\nendmodule", kit[rvt][0], flags=re.S)
            cells.append(function.replace(rvt, master, 1).strip() + "\n")
        else:
            missing.append(master)
    if missing:
        raise CannotCheck(f"no simulation model for {', '.join(missing)}")
    path = os.path.join(out, "cells.v")
    Path(path).write_text("// Generated by scripts/scan_shift.py from the kit's cell models\n\n" + "\n".join(cells))
    return [path] + sorted(used_files)


# harness: holds the test settings, toggles the clocks and records scan_in and scan_out every cycle
HARNESS = """// Generated by scripts/scan_shift.py
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>
#include "verilated.h"
#include "V{top}.h"

template <typename T> void put(T& port, int bit, bool value) {{
  port = value ? (port | (T(1) << bit)) : (port & ~(T(1) << bit));
}}

template <std::size_t N> void put(VlWide<N>& port, int bit, bool value) {{
  if (value) port[bit / 32] |= 1u << (bit % 32);
  else port[bit / 32] &= ~(1u << (bit % 32));
}}

template <typename T> bool get(const T& port, int bit) {{ return (port >> bit) & 1; }}

template <std::size_t N> bool get(const VlWide<N>& port, int bit) {{ return (port[bit / 32] >> (bit % 32)) & 1; }}

int main(int argc, char** argv) {{
  const int chains[] = {{{chains}}};
  const int chain_count = sizeof(chains) / sizeof(chains[0]);
  const int cycles = {cycles};
  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed({seed});
  context->commandArgs(argc, argv);
  auto dut = std::make_unique<V{top}>(context.get());

  // test settings
{holds}
{clocks_low}
  for (int i = 0; i < 4; i++) dut->eval();

  // one xorshift generator a chain
  std::vector<uint64_t> state(chain_count);
  for (int c = 0; c < chain_count; c++) state[c] = 0x9e3779b97f4a7c15ull * (chains[c] + 1) + {seed};
  std::vector<std::string> sent(chain_count), received(chain_count);

  for (int t = 0; t < cycles; t++) {{
    for (int c = 0; c < chain_count; c++) {{
      state[c] ^= state[c] << 13;
      state[c] ^= state[c] >> 7;
      state[c] ^= state[c] << 17;
      const bool bit = state[c] >> 63;
      put(dut->scan_in, chains[c], bit);
      sent[c] += bit ? '1' : '0';
    }}
    dut->eval();
    for (int c = 0; c < chain_count; c++) received[c] += get(dut->scan_out, chains[c]) ? '1' : '0';
{clocks_high}
    dut->eval();
{clocks_low}
    dut->eval();
  }}

  for (int c = 0; c < chain_count; c++) std::printf("chain %d %s %s\\n", chains[c], sent[c].c_str(), received[c].c_str());
  dut->final();
  return 0;
}}
"""


def write_harness(top, chains, cycles, holds, clocks, seed, out):
    text = HARNESS.format(
        top=top, chains=", ".join(str(chain) for chain in chains), cycles=cycles, seed=seed,
        holds="\n".join(f"  dut->{name} = {value};" for name, value in holds),
        clocks_low="\n".join(f"    dut->{clock} = 0;" for clock in clocks),
        clocks_high="\n".join(f"    dut->{clock} = 1;" for clock in clocks))
    path = os.path.join(out, "harness.cpp")
    Path(path).write_text(text)
    return path


def run(command, log):
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    if result.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotCheck(f"{command[0]} exited with {result.returncode} after {seconds:.0f} s:\n  " + "\n  ".join(tail))
    return seconds


def largest_process_gb():
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024


# latency and polarity: the first latency at which every later bit is the sent bit, or its complement
def measure(sent, received):
    cycles = len(sent)
    sent_bits = int(sent[::-1], 2)
    received_bits = int(received[::-1], 2)
    mask_all = (1 << cycles) - 1
    for latency in range(0, cycles - MINIMUM_COMPARED + 1):
        window = mask_all >> latency << latency
        delayed = (sent_bits << latency) & window
        difference = (delayed ^ received_bits) & window
        if difference == 0:
            return latency, 0, cycles - latency
        if difference == window:
            return latency, 1, cycles - latency
    return None, None, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then those of its blocks")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--models", required=True, help="the project's memory and special-cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break", dest="break_file", help="an edit that breaks one chain of the level's netlist")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    passed = failed = 0
    try:
        if not shutil.which("verilator"):
            raise CannotCheck("the simulator (verilator) is not on PATH")
        os.makedirs(args.out, exist_ok=True)
        start = time.monotonic()
        modules, texts = {}, {}
        for path in args.netlist:
            found, text = read_netlist(path)
            for module in found.values():
                module.source = path
            modules.update(found)
            texts[path] = text
        if args.top not in modules:
            raise CannotCheck(f"{args.netlist[0]} holds no module {args.top}")
        top = modules[args.top]
        netlists = list(args.netlist)
        if args.break_file:
            netlists[0] = break_chain(args.break_file, modules, texts[args.netlist[0]], args.top, args.out)
            modules.update(read_netlist(netlists[0])[0])
            top = modules[args.top]
        print(f"netlists read in {time.monotonic() - start:.0f} s: " +
              ", ".join(f"{name} {len(module.instances)} instances" for name, module in modules.items()))

        for port in ["scan_in", "scan_out"] + args.clock + [hold.split("=")[0] for hold in args.hold]:
            if port not in top.ports:
                raise CannotCheck(f"{args.top} has no port {port}")
        chains = [int(name[8:-1]) for name in reversed(port_bits(top, "scan_in"))]
        static = trace_chains(modules, args.top, chains)
        longest = max(len(entry["flops"]) for entry in static.values())
        cycles = 2 * longest + 4 * MINIMUM_COMPARED

        masters = {instance["master"] for module in modules.values() for instance in module.instances} - set(modules)
        sources = write_cells(masters, args.models, args.out)
        holds = [hold.split("=") for hold in args.hold]
        harness = write_harness(args.top, chains, cycles, holds, args.clock, args.seed, args.out)
        build = os.path.join(args.out, "obj")
        shutil.rmtree(build, ignore_errors=True)
        verilator = ["verilator", "--cc", "--exe", "--build", "-j", str(args.jobs), "--threads", "1",
                     "--top-module", args.top, "--Mdir", build, "-o", "shift",
                     "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", harness] + sources + [os.path.abspath(path) for path in netlists]
        compile_seconds = run(verilator, os.path.join(args.out, "compile.log"))
        print(f"compiled {len(masters)} cell types and {len(modules)} modules in {compile_seconds:.0f} s, "
              f"largest process {largest_process_gb():.1f} GB")

        trace = os.path.join(args.out, "shift.txt")
        shift_seconds = run([os.path.join(build, "shift")], trace)
        print(f"shifted {cycles} cycles through {len(chains)} chains in {shift_seconds:.1f} s")

        recorded = {}
        for line in Path(trace).read_text().splitlines():
            words = line.split()
            if len(words) == 4 and words[0] == "chain":
                recorded[int(words[1])] = (words[2], words[3])
        for chain in chains:
            entry = static[chain]
            count = len(entry["flops"])
            expected = "no path" if entry["parity"] is None else ("inverting" if entry["parity"] else "non-inverting")
            if chain not in recorded or len(recorded[chain][0]) != cycles:
                faults = ["no record of the shift"]
                latency = polarity = None
                compared = 0
            else:
                latency, polarity, compared = measure(*recorded[chain])
                faults = []
                if latency is None:
                    faults.append(f"the sequence does not come out intact at any latency up to {cycles - MINIMUM_COMPARED}")
                elif latency != count:
                    faults.append(f"shifts in {latency} cycles, but {count} scan flops take their scan input from the chain")
                elif polarity != entry["parity"]:
                    faults.append(f"comes out {'inverted' if polarity else 'true'}, the chain has an "
                                  f"{'odd' if entry['parity'] else 'even'} count of inversions")
            if entry["parity"] is None:
                faults.append(f"no path from scan_in[{chain}] to scan_out[{chain}] in the netlist")
            if entry["forks"]:
                faults.append(f"forks at {'; '.join(entry['forks'][:2])}")
            if entry["others"]:
                faults.append(f"also reaches {', '.join(entry['others'][:3])}")
            measured = ("no latency" if latency is None else
                        f"{latency} cycles, {'inverting' if polarity else 'non-inverting'}, {compared} bits compared")
            print(f"{'FAIL' if faults else 'PASS'} chain {chain}: {measured}; netlist {count} scan flops, {expected}"
                  + (": " + "; ".join(faults) if faults else ""))
            if faults:
                failed += 1
            else:
                passed += 1
    except (CannotCheck, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL run: the check could not run: {error}")
        failed += 1

    print(f"scan shift {args.top}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
