#!/usr/bin/env python3
# Scan capture against the RTL

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, library_files, read_liberty  # noqa: E402
from scan_shift import clock_root, next_in_chain  # noqa: E402

# Final layout stage, 11_final once the metal fix has run
FINAL_STAGE = os.environ.get("FINAL_STAGE", "7_final")

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
HARNESS = ROOT / "tb" / "scan_capture_tb.sv"
RTL_HARNESS = ROOT / "tb" / "scan_capture_rtl_tb.sv"
GATE_MODEL = ROOT / "tb" / "sg13g2_slgcp_1.v"
CHAINS = 8
CORE_CHAINS = 7
INPUT_BITS = 180
MAX_TARGETS = 16384
TARGET_BITS = 1024
SRAM_OUTPUT = "A_DOUT"
SHOWN = 12

# RTL register bits that synthesis removes, each with its reason
REMOVED = {
    "u_sweep.delta_middle[*][9]": "never read, the middle ring adds the change to 9-bit sums",
    "u_sweep.delta_outer[*][10]": "never read, the outer ring adds the change to 10-bit sums",
}

# Captures from one load: name, clock pulsed, reset pulsed before the edge
# The last two pulse the other domain's reset, which the test procedure never does. They show the view
# synchronizers' reset in a simulation without delays only.
CAPTURES = [
    ("shift only", None, None),
    ("clk, resets inactive", "clk", None),
    ("ring_clk, resets inactive", "ring_clk", None),
    ("clk after a rst_n pulse", "clk", "rst_n"),
    ("ring_clk after a ring_rst_n pulse", "ring_clk", "ring_rst_n"),
    ("clk after a ring_rst_n pulse", "clk", "ring_rst_n"),
    ("ring_clk after a rst_n pulse", "ring_clk", "rst_n"),
]

# Vector bits of the netlist harness and capture bits of the RTL harness
LINE_CLOCKS = {"clk": 0x100, "ring_clk": 0x200}
LINE_SCAN_EN = 0x400
LINE_RESETS = {"rst_n": 0x800, "ring_rst_n": 0x1000}
SCHEDULE_CLOCKS = {"clk": 1, "ring_clk": 2}
SCHEDULE_RESETS = {"rst_n": 4, "ring_rst_n": 8}

# Planted faults and the capture that chooses the open gate
FAULTS = ["gate-open", "reset-bypass"]
GATE_OPEN_CAPTURE = "clk, resets inactive"


class CheckFailed(Exception):
    pass


def sv_path(name):
    return "dut." + name


def split_indices(name):
    indices = []
    while True:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if not match:
            return name, indices
        name = match.group(1)
        indices.insert(0, int(match.group(2)))


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", r"\d+") + "$")


def read_renamed(path):
    renamed = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words and "=" in words[0]:
            new, old = words[0].split("=", 1)
            renamed[old] = new
    return renamed


def run_logged(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)


def newer_than(target, sources):
    return target.exists() and all(target.stat().st_mtime > Path(path).stat().st_mtime for path in sources)


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


class GateNetlist:
    def __init__(self, path):
        print(f"reading {path}", flush=True)
        self.path = Path(path)
        self.netlist = Netlist(path)
        self.connectivity = Connectivity(self.netlist, read_liberty(library_files()))
        if self.connectivity.unknown:
            raise CheckFailed(f"cells without Liberty: {', '.join(sorted(self.connectivity.unknown))}")
        self.flops = [name for name, instance in self.netlist.instances.items()
                      if self.connectivity.cells[instance.master].is_flop]
        self.gates = [name for name, instance in self.netlist.instances.items()
                      if self.connectivity.cells[instance.master].is_clock_gate]
        print(f"{len(self.netlist.instances)} instances, {len(self.flops)} flops, {len(self.gates)} clock gates",
              flush=True)

    def cell(self, name):
        return self.connectivity.cell(name)

    def input_nets(self, name, skip=None):
        cell = self.cell(name)
        nets = []
        for pin, bits in self.netlist.instances[name].pins.items():
            if pin != skip and cell.directions.get(pin) == "input":
                nets.extend(self.connectivity.find(bit) for bit in bits)
        return nets

    # A clock pin on a constant or a tie cell marks a spare flop
    def tied_off(self, net):
        if net is None or net.startswith("1'b"):
            return True
        driver = self.connectivity.driver(net)
        if driver is None or driver[0] == "PORT":
            return False
        return not self.input_nets(driver[0])

    # Follow a flop's clock back to its port, collecting the gates on the way
    def clock_path(self, name):
        gates = []
        others = []
        net = self.connectivity.net(name, self.cell(name).clock_pin)
        for _ in range(256):
            driver = self.connectivity.driver(net)
            if driver is None or driver[0] == "PORT":
                break
            owner = driver[0]
            cell = self.cell(owner)
            if cell.is_clock_gate:
                gates.append(owner)
                net = self.connectivity.net(owner, cell.clock_pin)
                continue
            follower = cell.follower()
            if follower is None:
                others.append(owner)
                break
            net = self.connectivity.net(owner, follower[0])
        return gates, others

    # Trace each chain with the inversion from scan_in to every flop's scan input
    def trace_chains(self):
        inputs = set(self.netlist.port_bits("input"))
        outputs = set(self.netlist.port_bits("output"))
        chains = []
        for index in range(CHAINS):
            if f"scan_in[{index}]" not in inputs or f"scan_out[{index}]" not in outputs:
                raise CheckFailed(f"the netlist has no port scan_in[{index}] or scan_out[{index}]")
            net = self.connectivity.find(f"scan_in[{index}]")
            members = []
            parities = []
            parity = False
            while True:
                step = next_in_chain(self.connectivity, net, f"scan_out[{index}]")
                if step is None:
                    raise CheckFailed(f"chain {index} stops after {len(members)} flops")
                owner, flip = step
                parity = parity != flip
                if owner == "end":
                    break
                if owner in members:
                    raise CheckFailed(f"chain {index} loops at {owner}")
                members.append(owner)
                parities.append(parity)
                net = self.connectivity.net(owner, "Q")
            clocks = {clock_root(self.connectivity, self.connectivity.net(name, self.cell(name).clock_pin))
                      for name in members}
            chains.append({"members": members, "parities": parities, "out_parity": parity,
                           "clocks": sorted(str(clock) for clock in clocks)})
        return chains

    # Flops whose next state depends on an SRAM output, through D or a clock gate's enable
    def sram_fed(self, flops):
        memo = {}

        def reaches(net):
            pending = [(net, False)]
            while pending:
                current, expanded = pending.pop()
                if current in memo:
                    continue
                driver = self.connectivity.driver(current)
                if driver is None or driver[0] == "PORT":
                    memo[current] = False
                    continue
                owner, pin = driver
                cell = self.cell(owner)
                if SRAM_OUTPUT in cell.directions:
                    memo[current] = pin == SRAM_OUTPUT
                elif cell.is_flop or cell.is_latch:
                    memo[current] = False
                elif expanded:
                    memo[current] = any(memo.get(item, False) for item in self.input_nets(owner))
                else:
                    pending.append((current, True))
                    pending.extend((item, False) for item in self.input_nets(owner) if item not in memo)
            return memo[net]

        fed = set()
        for name in flops:
            nets = self.input_nets(name, skip=self.cell(name).clock_pin)
            gates, others = self.clock_path(name)
            for owner in gates:
                nets.extend(self.input_nets(owner, skip=self.cell(owner).clock_pin))
            for owner in others:
                nets.extend(self.input_nets(owner))
            if any(reaches(net) for net in nets):
                fed.add(name)
        return fed


def read_chain_record(path):
    chains = {}
    members = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+)$", line)
        if match:
            members = []
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)), members)
        elif line.startswith(" ") and line.strip() and members is not None:
            members.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return chains


# Compare the traced chains with the record of the stitch, flop by flop
def compare_chain_record(chains, flops, path):
    recorded = read_chain_record(path)
    everywhere = {name for _, _, members in recorded.values() for name in members}
    differ = []
    renamed_later = []
    for index, chain in enumerate(chains):
        _, length, members = recorded.get(index, ("none", -1, []))
        if length != len(chain["members"]) or (members and len(members) != length):
            differ.append(f"chain {index}: {length} recorded, {len(chain['members'])} traced")
            continue
        for position, (old, new) in enumerate(zip(members, chain["members"])):
            if old == new:
                continue
            # A flop that a later stage renamed in place is in the record alone, and its new name is
            # in the netlist alone.
            if old not in flops and new not in everywhere:
                renamed_later.append(f"chain {index} position {position}: {old} is now {new}")
            else:
                differ.append(f"chain {index}: position {position} is {old} in the record, {new} traced")
    if len(recorded) != CHAINS:
        differ.insert(0, f"{len(recorded)} chains recorded")
    return differ, renamed_later


def read_rtl_registers(design, build):
    build.mkdir(parents=True, exist_ok=True)
    output = build / "rtl.json"
    files = [ROOT / name for name in design["files"]]
    libraries = library_files()
    missing = [str(path) for path in files + [Path(path) for path in libraries] if not Path(path).exists()]
    if missing:
        raise CheckFailed(f"missing {missing[0]}")
    if not newer_than(output, files + libraries):
        print(f"listing the RTL registers of {design['top']} with yosys", flush=True)
        script = (f"read_liberty -lib {' '.join(libraries)}; "
                  f"read_slang --threads 4 --ignore-assertions --top {design['top']} "
                  f"{' '.join(str(path) for path in files)}; "
                  f"hierarchy -top {design['top']}; proc; flatten; write_json {output}")
        result = run_logged(["yosys", "-q", "-p", script], build / "yosys.log")
        if result.returncode != 0 or not output.exists():
            raise CheckFailed(f"yosys could not read the RTL, see {build / 'yosys.log'}")
    module = json.loads(output.read_text())["modules"].get(design["top"])
    if module is None:
        raise CheckFailed(f"yosys wrote no module {design['top']}")

    # Name each register bit by the variable that its cell drives
    nets = module["netnames"]
    packed = {}
    for name, cell in module["cells"].items():
        if not cell["type"].startswith("$") or "Q" not in cell["connections"]:
            continue
        if not name.startswith("$driver$"):
            raise CheckFailed(f"register cell {name} names no variable")
        variable = re.sub(r"\$\d+$", "", name[len("$driver$"):])
        while variable not in nets and variable.endswith("]"):
            variable = variable[:variable.rindex("[")]
        if variable not in nets:
            raise CheckFailed(f"register cell {name} drives no variable that yosys names")
        net = nets[variable]
        if net.get("upto"):
            raise CheckFailed(f"{variable} has an ascending range, which the check does not map")
        entry = packed.setdefault(variable, {"offset": net.get("offset", 0), "width": len(net["bits"]), "bits": set()})
        entry["bits"].update(net["bits"].index(bit) for bit in cell["connections"]["Q"] if bit in net["bits"])
    memories = {name: memory["width"] * memory["size"] for name, memory in module.get("memories", {}).items()}
    gates = sorted(name for name, cell in module["cells"].items() if cell["type"] == "sg13g2_slgcp_1")
    return packed, memories, gates


# A flop is named after its register bit, with the cell type after the last $
def map_flops(flops, variables, renamed):
    mapped = {}
    unmapped = []
    renames = 0
    for flop in flops:
        variable, indices = split_indices(re.sub(r"\$_[A-Z0-9_]+_$", "", flop))
        if variable in renamed:
            variable = renamed[variable]
            renames += 1
        if variable in variables:
            mapped[flop] = (variable, indices)
        else:
            unmapped.append(flop)
    return mapped, unmapped, renames


# Targets are what the RTL harness deposits and reads back: whole variables, single bits of a variable
# that is only partly a register, and elements of unpacked arrays.
def make_targets(mapped, packed, memories):
    by_variable = {}
    for flop, (variable, indices) in mapped.items():
        by_variable.setdefault(variable, []).append((flop, indices))
    targets = []
    index_of = {}
    flop_target = {}
    kinds = {}
    problems = []

    def target(path, variable, kind):
        if path not in index_of:
            index_of[path] = len(targets)
            targets.append({"path": path, "variable": variable, "kind": kind})
        return index_of[path]

    for variable in sorted(set(packed) | set(memories)):
        entries = by_variable.get(variable, [])
        depths = {len(indices) for _, indices in entries}
        if len(depths) > 1:
            problems.append(f"{variable}: netlist flops name it with {sorted(depths)} indices")
            continue
        depth = depths.pop() if depths else (2 if variable in memories else 1)
        if variable in memories or depth >= 2:
            kinds[variable] = ("array", depth)
            for flop, indices in entries:
                element = variable + "".join(f"[{index}]" for index in indices[:-1])
                flop_target[flop] = (target(element, variable, "element"), indices[-1])
        elif len(packed[variable]["bits"]) == packed[variable]["width"]:
            kinds[variable] = ("whole", depth)
            position = target(variable, variable, "whole")
            for flop, indices in entries:
                flop_target[flop] = (position, indices[0] if indices else None)
        else:
            kinds[variable] = ("bits", depth)
            offset = packed[variable]["offset"]
            for bit in sorted(packed[variable]["bits"]):
                target(f"{variable}[{offset + bit}]", variable, "bit")
            for flop, indices in entries:
                path = f"{variable}[{indices[0]}]" if indices else variable
                if path not in index_of:
                    problems.append(f"{flop} maps to {path}, which is not a register bit")
                    continue
                flop_target[flop] = (index_of[path], 0)
    return targets, flop_target, kinds, problems


def write_register_tasks(path, targets, kinds, gates):
    lines = [f"localparam int TARGET_COUNT = {len(targets)};", "", "task automatic deposit_registers();"]
    for index, item in enumerate(targets):
        reference = sv_path(item["path"])
        lines.append(f"  {reference} = load[{index}][$bits({reference})-1:0];")
    lines += ["endtask", "", "task automatic dump_registers();"]
    lines += [f"  $fdisplay(out, \"%h\", {sv_path(item['path'])});" for item in targets]
    lines += ["endtask", "", "task automatic probe_registers();"]
    for item in targets:
        reference = sv_path(item["path"])
        lines.append(f"  $fdisplay(out, \"target %0d %0d %0d\", $bits({reference}), $low({reference}), "
                     f"$high({reference}));")
    for variable, (kind, depth) in sorted(kinds.items()):
        if kind == "array":
            reference = sv_path(variable)
            bounds = ", ".join(f"$left({reference}, {dimension}), $right({reference}, {dimension})"
                               for dimension in range(1, depth))
            lines.append(f"  $fdisplay(out, \"array {variable}{' %0d %0d' * (depth - 1)}\", {bounds});")
    lines += ["endtask", "", "task automatic dump_gates();"]
    lines += [f"  $fdisplay(out, \"%b\", {sv_path(gate)}.GATE);" for gate in gates]
    lines += ["endtask", ""]
    write_if_changed(path, "\n".join(lines))


def read_probe(path, count):
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[-1] != "done":
        raise CheckFailed(f"the RTL probe did not finish, see {path}")
    shapes = []
    bounds = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "target" and len(words) == 4:
            shapes.append(tuple(int(word) for word in words[1:]))
        elif words[0] == "array" and len(words) % 2 == 0:
            values = [int(word) for word in words[2:]]
            bounds[words[1]] = [(min(values[i], values[i + 1]), max(values[i], values[i + 1]))
                                for i in range(0, len(values), 2)]
        else:
            raise CheckFailed(f"unparsed probe line: {line}")
    if len(shapes) != count:
        raise CheckFailed(f"the probe gave {len(shapes)} shapes for {count} targets")
    return shapes, bounds


class Placement:
    def __init__(self, targets, shapes, bounds, kinds, packed, memories, flop_target, mapped):
        self.targets = targets
        self.shapes = shapes
        self.kinds = kinds
        self.flop_bit = {}
        self.placed = {}
        self.problems = []

        # Put each flop at a bit of its target
        for flop, (position, index) in flop_target.items():
            item = targets[position]
            width, low, high = shapes[position]
            variable, indices = mapped[flop]
            plain_vector = high - low + 1 == width
            if item["kind"] == "bit":
                offset = 0
            elif index is None:
                offset = 0 if width == 1 else -1
            elif item["kind"] == "element" and not plain_vector:
                self.problems.append(f"{flop}: element {item['path']} is not a plain vector")
                continue
            else:
                offset = index - low if plain_vector else index
            if not 0 <= offset < width:
                self.problems.append(f"{flop}: bit {index} is outside {item['path']} ({width} bits from {low})")
                continue
            if item["kind"] == "element":
                ranges = bounds.get(variable, [])
                inside = all(lowest <= value <= highest for value, (lowest, highest) in zip(indices[:-1], ranges))
                if not inside or len(ranges) != len(indices) - 1:
                    self.problems.append(f"{flop}: {item['path']} is outside the array {variable}")
                    continue
            if (position, offset) in self.placed:
                self.problems.append(f"{flop} and {self.placed[(position, offset)]} both map to "
                                     f"{self.name(position, offset)}")
                continue
            self.placed[(position, offset)] = flop
            self.flop_bit[flop] = (position, offset)

        # List every register bit of the RTL
        self.register_bits = []
        self.uncovered = []
        for position, item in enumerate(targets):
            width = shapes[position][0]
            if item["kind"] == "whole":
                offsets = sorted(packed[item["variable"]]["bits"])
                if width != packed[item["variable"]]["width"]:
                    self.problems.append(f"{item['path']}: {width} bits in the simulation, "
                                         f"{packed[item['variable']]['width']} in yosys")
            else:
                offsets = range(width)
            self.register_bits.extend((position, offset) for offset in offsets)
        for variable, (kind, _) in kinds.items():
            if kind == "array":
                total = memories.get(variable) or len(packed[variable]["bits"])
                covered = sum(shapes[position][0] for position, item in enumerate(targets)
                              if item["variable"] == variable)
                if covered < total:
                    self.uncovered.append(f"{variable}: {total - covered} bits in elements with no flop")
        self.missing = [bit for bit in self.register_bits if bit not in self.placed]

    # Name a register bit as synthesis names its flop
    def name(self, position, offset):
        item = self.targets[position]
        width, low, high = self.shapes[position]
        if item["kind"] == "bit" or (width == 1 and self.kinds[item["variable"]][1] == 0):
            return item["path"]
        if high - low + 1 == width:
            return f"{item['path']}[{low + offset}]"
        return f"{item['path']}[{offset}]"


def verilator_build(build, top, files, binary_name, extra=(), depends=()):
    missing = [str(path) for path in list(files) + list(depends) if not Path(path).exists()]
    if missing:
        raise CheckFailed(f"missing {missing[0]}")
    binary = build / "obj" / binary_name
    if newer_than(binary, list(files) + list(depends) + [Path(__file__)]):
        print(f"reusing {binary}", flush=True)
        return binary
    print(f"building the {binary_name} simulation in {build}", flush=True)
    start = time.time()
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", top, "-Mdir", build / "obj", "-o", binary_name, *extra] + list(files)
    log = build / f"{binary_name}_build.log"
    if run_logged(command, log).returncode != 0 or not binary.exists():
        raise CheckFailed(f"the {binary_name} simulation did not build, see {log}")
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return binary


def sram_models(design):
    if not design["macros"]:
        return []
    folder = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{name}.v" for name in design["macros"]]


def cell_models(build):
    libraries = library_files()
    models = build / "cells.v"
    if not newer_than(models, libraries[:1]):
        print(f"writing cell models from {libraries[0]}", flush=True)
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {libraries[0]}; "
                        f"write_verilog -noattr {models}"], check=True, stdout=subprocess.DEVNULL)
    return models


def run_binary(binary, arguments, log, seed):
    start = time.time()
    result = run_logged([binary.absolute(), *arguments, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                        log, cwd=binary.parent)
    return result.returncode, time.time() - start


# Run every capture but the shift alone on the RTL, from the same deposited state each time
def run_rtl(binary, build, load_words, functional, seed, targets, gates):
    captures = [capture for capture in CAPTURES if capture[1] is not None]
    (build / "load.hex").write_text("".join(f"{word:0{TARGET_BITS // 4}x}\n" for word in load_words))
    (build / "inputs.hex").write_text(f"{functional:0{INPUT_BITS // 4}x}\n")
    (build / "schedule.hex").write_text("".join(
        f"{SCHEDULE_CLOCKS[clock] | SCHEDULE_RESETS.get(reset, 0):x}\n" for _, clock, reset in captures))
    output = build / "captures.txt"
    if output.exists():
        output.unlink()
    print(f"running {len(captures)} captures on the RTL", flush=True)
    status, seconds = run_binary(binary, [f"+out={output.absolute()}", f"+load={(build / 'load.hex').absolute()}",
                                          f"+inputs={(build / 'inputs.hex').absolute()}",
                                          f"+schedule={(build / 'schedule.hex').absolute()}",
                                          f"+captures={len(captures)}"], build / "captures.log", seed)
    lines = output.read_text().splitlines() if output.exists() else []
    if status != 0 or not lines or lines[-1] != "done":
        raise CheckFailed(f"the RTL captures did not finish, see {build / 'captures.log'}")
    print(f"RTL captures ran in {seconds:.1f} s", flush=True)

    sections = {}
    current = None
    for line in lines[:-1]:
        match = re.match(r"(load|gates|capture) (\d+)$", line)
        if match:
            current = sections.setdefault((match.group(1), int(match.group(2))), [])
        elif current is not None:
            current.append(line.strip())
        else:
            raise CheckFailed(f"unparsed RTL output line: {line}")
    results = {}
    for number, (name, _, _) in enumerate(captures):
        for kind, count in (("load", len(targets)), ("capture", len(targets)), ("gates", len(gates))):
            section = sections.get((kind, number), [])
            if len(section) != count or any(re.search(r"[^0-9a-fA-F]", word) for word in section):
                raise CheckFailed(f"RTL capture {number} has {len(section)} readable {kind} lines of {count}")
        results[name] = {
            "load": [int(word, 16) for word in sections[("load", number)]],
            "capture": [int(word, 16) for word in sections[("capture", number)]],
            "closed": {gate for gate, word in zip(gates, sections[("gates", number)]) if word == "0"},
        }
    return results


# Netlist vectors: load, capture, and unload while the next load shifts in
def make_vectors(chains, values):
    lengths = [len(chain["members"]) for chain in chains]
    longest = max(lengths)
    shift = LINE_CLOCKS["clk"] | LINE_CLOCKS["ring_clk"] | LINE_SCAN_EN
    words = []
    capture_lines = []
    for _, clock, reset in CAPTURES:
        for step in range(longest):
            position = longest - 1 - step
            scan_in = 0
            for index, chain in enumerate(chains):
                if position < lengths[index]:
                    scan_in |= (values[index][position] ^ int(chain["parities"][position])) << index
            words.append(scan_in | shift)
        if clock is not None:
            words[-1] = (words[-1] & ~LINE_SCAN_EN) | LINE_RESETS.get(reset, 0)
        capture_lines.append(len(words))
        words.append(LINE_CLOCKS.get(clock, 0) | LINE_SCAN_EN)
    words += [shift] * longest
    return words, capture_lines


# The flop at position p reaches scan_out after length - 1 - p shifts
def unload(chains, samples, start):
    values = {}
    for index, chain in enumerate(chains):
        length = len(chain["members"])
        for step in range(length):
            position = length - 1 - step
            bit = (samples[start + step] >> index) & 1
            values[chain["members"][position]] = bit ^ int(chain["out_parity"] != chain["parities"][position])
    return values


def run_netlist(binary, build, words, functional, seed):
    vectors = build / "vectors.hex"
    vectors.write_text("".join(f"{word:04x}\n" for word in words))
    (build / "inputs.hex").write_text(f"{functional:0{INPUT_BITS // 4}x}\n")
    log = build / "capture.log"
    print(f"running {len(words)} tester cycles on the netlist", flush=True)
    status, seconds = run_binary(binary, [f"+lines={len(words)}", f"+vectors={vectors.absolute()}",
                                          f"+inputs={(build / 'inputs.hex').absolute()}"], log, seed)
    text = log.read_text()
    if status != 0 or "CAPTURE DONE" not in text:
        raise CheckFailed(f"the netlist simulation did not finish, see {log}")
    print(f"netlist ran in {seconds:.1f} s", flush=True)
    samples = {}
    for line, value in re.findall(r"^out (\d+) ([0-9a-fA-FxXzZ]+)$", text, re.M):
        if re.search(r"[xXzZ]", value):
            raise CheckFailed(f"scan_out is unknown after line {line}")
        samples[int(line)] = int(value, 16)
    if len(samples) != len(words):
        raise CheckFailed(f"the netlist printed {len(samples)} of {len(words)} samples")
    return samples


def rewire(text, instance, pin, value):
    token = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " "
    start = text.find(" " + token)
    while start >= 0 and not re.match(r"\s*\(", text[start + 1 + len(token):]):
        start = text.find(" " + token, start + 1)
    if start < 0:
        raise CheckFailed(f"instance {instance} not found in the netlist text")
    end = text.index(";", start)
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise CheckFailed(f"pin {pin} of {instance} not found once")
    return text[:start] + changed + text[end:]


# Pins that a net reaches through buffers
def pins_behind(gates, net):
    connectivity = gates.connectivity
    pending = [net]
    reached = set()
    pins = {}
    while pending:
        current = pending.pop()
        if current in reached:
            continue
        reached.add(current)
        for owner, pin in connectivity.loads.get(current, []):
            if owner == "PORT":
                continue
            follower = gates.cell(owner).follower()
            if follower is not None and pin == follower[0] and not follower[2]:
                pending.append(connectivity.net(owner, follower[1]))
            else:
                pins.setdefault(owner, set()).add(pin)
    return pins


# Tie the select of the cell that takes u_rst_sync.stages[1] and rst_n under scan_mode to the synchronizer
def plant_reset_bypass(gates, text):
    stage = [name for name in gates.flops if name.startswith("u_rst_sync.stages[1]")]
    if len(stage) != 1:
        raise CheckFailed(f"{len(stage)} flops named u_rst_sync.stages[1]")
    from_stage = pins_behind(gates, gates.connectivity.net(stage[0], "Q"))
    from_mode = pins_behind(gates, gates.connectivity.find("scan_mode"))
    from_pin = pins_behind(gates, gates.connectivity.find("rst_n"))
    selects = [owner for owner in from_stage if owner in from_mode and owner in from_pin]
    if len(selects) != 1:
        raise CheckFailed(f"{len(selects)} cells select between u_rst_sync.stages[1] and rst_n under scan_mode")
    select = selects[0]
    cell = gates.cell(select)
    if not cell.name.startswith("sg13g2_mux2") or from_mode[select] != {"S"} or \
            from_stage[select] not in ({"A0"}, {"A1"}):
        raise CheckFailed(f"the reset bypass is {select} ({cell.name}), which the fault does not handle")
    value = "1'b0" if from_stage[select] == {"A0"} else "1'b1"
    print(f"planting: S of {select} ({cell.name}) tied to {value}, which always takes u_rst_sync.stages[1] "
          f"on {sorted(from_stage[select])[0]}", flush=True)
    return rewire(text, select, "S", value)


# Tie open the gate with the most compared flops among those that the RTL keeps closed in the capture
def plant_gate_open(gates, text, flops, closed, masked):
    behind = {}
    for flop in flops:
        path = gates.clock_path(flop)[0]
        if path and flop not in masked and not closed & set(path[1:]):
            behind.setdefault(path[0], []).append(flop)
    candidates = sorted((-len(behind[gate]), gate) for gate in closed if gate in behind)
    if not candidates:
        raise CheckFailed("no clock gate is closed with compared flops behind it")
    count, gate = -candidates[0][0], candidates[0][1]
    print(f"planting: GATE of {gate} tied to 1, {count} compared flops behind it, closed in the RTL before "
          f"the edge of capture '{GATE_OPEN_CAPTURE}'", flush=True)
    return rewire(text, gate, "GATE", "1'b1")


class Results:
    def __init__(self):
        self.passed = 0
        self.failures = []

    def record(self, name, ok, text, items=()):
        if ok:
            self.passed += 1
        else:
            self.failures.append(name)
        print(f"check {name}: {text}: {'pass' if ok else 'FAIL'}", flush=True)
        items = sorted(items)
        for item in items[:SHOWN]:
            print(f"  {item}")
        if len(items) > SHOWN:
            print(f"  ... {len(items) - SHOWN} more")


def check(netlist_path, record_path, design, renamed, build, seed, plant=None, inputs_low=False, removed=None):
    removed = REMOVED if removed is None else removed
    results = Results()
    started = time.time()
    build.mkdir(parents=True, exist_ok=True)
    gates = GateNetlist(netlist_path)

    # Chains and the record of the stitch
    chains = gates.trace_chains()
    for index, chain in enumerate(chains):
        wanted = "clk" if index < CORE_CHAINS else "ring_clk"
        results.record(f"chain {index} trace", chain["clocks"] == [wanted],
                       f"{len(chain['members'])} flops on {', '.join(chain['clocks'])}")
    if record_path is not None:
        if not Path(record_path).exists():
            raise CheckFailed(f"missing chain record {record_path}")
        differ, renamed_later = compare_chain_record(chains, set(gates.flops), record_path)
        results.record("chain record", not differ,
                       f"{Path(record_path).name}: " + (differ[0] if differ else "lengths and order agree")
                       + (f", {len(renamed_later)} flops renamed after the stitch" if renamed_later else ""),
                       renamed_later + differ[1:])

    # Flops outside the chains
    in_chain = {name for chain in chains for name in chain["members"]}
    spares = []
    loose = []
    for name in gates.flops:
        if name not in in_chain:
            tied = gates.tied_off(gates.connectivity.net(name, gates.cell(name).clock_pin))
            (spares if tied else loose).append(name)
    results.record("flops in chains", not loose,
                   f"{len(in_chain)} of {len(gates.flops)} flops in the chains, {len(spares)} spare flops on a "
                   f"tied clock" + (f", {len(loose)} clocked flops in no chain" if loose else ""), loose)

    # Map the chain flops to RTL register bits
    print(f"RTL: {len(design['files'])} files, top {design['top']}", flush=True)
    rtl_build = build / "rtl"
    packed, memories, rtl_gates = read_rtl_registers(design, rtl_build)
    mapped, unmapped, renames = map_flops(sorted(in_chain), set(packed) | set(memories), renamed)
    targets, flop_target, kinds, problems = make_targets(mapped, packed, memories)
    if len(targets) > MAX_TARGETS:
        raise CheckFailed(f"{len(targets)} targets, the RTL harness holds {MAX_TARGETS}")
    results.record("netlist flops mapped", not unmapped and not problems,
                   f"{len(mapped)} of {len(in_chain)} chain flops name a register bit of the RTL"
                   + (f", {renames} under their old names" if renamed else "")
                   + (f", {len(unmapped)} name none" if unmapped else "")
                   + (f", {len(problems)} problems" if problems else ""), unmapped + problems)

    # Build the RTL harness and read the shape of every target
    # An enum register takes the loaded bits as they are, as its flops do, so the implicit conversion
    # from a vector is allowed.
    write_register_tasks(rtl_build / "scan_capture_registers.svh", targets, kinds, rtl_gates)
    rtl_files = [GATE_MODEL] + sram_models(design) + [ROOT / name for name in design["files"]] + [RTL_HARNESS]
    rtl_binary = verilator_build(rtl_build, "scan_capture_rtl_tb", rtl_files, "rtl",
                                 extra=[f"-I{rtl_build}", "-Wno-ENUMVALUE"],
                                 depends=[rtl_build / "scan_capture_registers.svh"])
    probe = rtl_build / "probe.txt"
    status, _ = run_binary(rtl_binary, ["+probe", f"+out={probe.absolute()}"], rtl_build / "probe.log", seed)
    if status != 0:
        raise CheckFailed(f"the RTL probe failed, see {rtl_build / 'probe.log'}")
    shapes, bounds = read_probe(probe, len(targets))

    # Every RTL register bit has a flop, or a documented reason
    placement = Placement(targets, shapes, bounds, kinds, packed, memories, flop_target, mapped)
    patterns = {pattern: pattern_regex(pattern) for pattern in removed}
    documented = {}
    undocumented = []
    for bit in placement.missing:
        name = placement.name(*bit)
        reason = next((pattern for pattern, regex in patterns.items() if regex.match(name)), None)
        if reason:
            documented.setdefault(reason, []).append(name)
        else:
            undocumented.append(name)
    stale = [f"{placement.name(*bit)} is listed as removed and has a flop" for bit in placement.placed
             if any(regex.match(placement.name(*bit)) for regex in patterns.values())]
    removed_count = sum(len(names) for names in documented.values())
    missing_count = len(undocumented) + len(placement.uncovered)
    results.record("RTL register bits placed", not placement.problems and not missing_count and not stale,
                   f"{len(placement.register_bits)} bits in {len(targets)} targets, {len(placement.placed)} with a "
                   f"flop, {removed_count} removed by synthesis for a documented reason"
                   + (f", {missing_count} without a flop" if missing_count else "")
                   + (f", {len(placement.problems)} problems" if placement.problems else ""),
                   placement.problems + undocumented + placement.uncovered + stale)
    for pattern, names in documented.items():
        print(f"  removed: {pattern}, {len(names)} bits, {removed[pattern]}")
    flop_bit = placement.flop_bit

    # A register that resets to 1 on a cell that can only clear holds its complement
    complement = set()
    unclear = []
    for flop in flop_bit:
        if re.search(r"\$_DFFE?_[PN][PN]1", flop):
            pins = gates.cell(flop).directions
            if "RESET_B" in pins and "SET_B" not in pins:
                complement.add(flop)
            else:
                unclear.append(flop)
    results.record("flop polarity", not unclear,
                   f"{len(complement)} flops of registers that reset to 1 hold the complement on a clearing cell"
                   + (f", {len(unclear)} of unknown polarity" if unclear else ""), unclear)

    masked = gates.sram_fed(flop_bit)
    print(f"{len(masked)} chain flops take an SRAM output into their next state and are masked", flush=True)

    # Load pattern and functional inputs
    generator = random.Random(seed)
    values = [[generator.randint(0, 1) for _ in chain["members"]] for chain in chains]
    functional = 0 if inputs_low else generator.getrandbits(INPUT_BITS)
    loaded = {name: values[index][position] for index, chain in enumerate(chains)
              for position, name in enumerate(chain["members"])}
    load_words = [0] * len(targets)
    for flop, (position, offset) in flop_bit.items():
        load_words[position] |= (loaded[flop] ^ (flop in complement)) << offset
    for position, offset in placement.missing:
        load_words[position] |= generator.randint(0, 1) << offset
    expected_load = {bit: (load_words[bit[0]] >> bit[1]) & 1 for bit in placement.register_bits}

    # RTL captures, each read back before its edge
    rtl = run_rtl(rtl_binary, rtl_build, load_words, functional, seed, targets, rtl_gates)
    wrong = [f"{placement.name(*bit)} before '{name}'" for name, state in rtl.items()
             for bit in placement.register_bits if (state["load"][bit[0]] >> bit[1]) & 1 != expected_load[bit]]
    results.record("RTL load", not wrong,
                   f"{len(placement.register_bits)} register bits read back before each of {len(rtl)} captures"
                   + (f", {len(wrong)} not as loaded" if wrong else ", all as loaded"), wrong)

    # Plant a fault in a copy of the netlist
    gate_netlist = Path(netlist_path).resolve()
    netlist_build = build / "netlist"
    if plant is not None:
        text = Path(netlist_path).read_text()
        if plant == "reset-bypass":
            text = plant_reset_bypass(gates, text)
        else:
            text = plant_gate_open(gates, text, flop_bit, rtl[GATE_OPEN_CAPTURE]["closed"] & set(gates.gates), masked)
        netlist_build = build / plant
        netlist_build.mkdir(parents=True, exist_ok=True)
        gate_netlist = netlist_build / f"{Path(netlist_path).stem}_{plant.replace('-', '_')}.v"
        write_if_changed(gate_netlist, text)
        print(f"planted copy: {gate_netlist}", flush=True)

    # Netlist run
    netlist_build.mkdir(parents=True, exist_ok=True)
    words, capture_lines = make_vectors(chains, values)
    netlist_files = [cell_models(netlist_build), GATE_MODEL] + sram_models(design) + [gate_netlist, HARNESS]
    binary = verilator_build(netlist_build, "scan_capture_tb", netlist_files, "capture")
    samples = run_netlist(binary, netlist_build, words, functional, seed)

    # Compare each capture
    summary = []
    listing = []
    for number, (name, clock, _) in enumerate(CAPTURES):
        unloaded = unload(chains, samples, capture_lines[number])
        if clock is None:
            wrong = [flop for flop in sorted(in_chain) if unloaded[flop] != loaded[flop]]
            results.record(f"capture {name}", not wrong,
                           f"{len(in_chain) - len(wrong)} of {len(in_chain)} chain flops unload as loaded", wrong)
            listing += [f"{name}: {flop}" for flop in wrong]
            summary.append((name, len(in_chain), 0, len(wrong)))
            continue
        state = rtl[name]["capture"]
        wrong = []
        changed = 0
        compared = [flop for flop in flop_bit if flop not in masked]
        for flop in compared:
            position, offset = flop_bit[flop]
            expected = (state[position] >> offset) & 1
            value = unloaded[flop] ^ (flop in complement)
            changed += expected != expected_load[(position, offset)]
            if value != expected:
                wrong.append(f"{flop} ({placement.name(position, offset)}): netlist {value}, RTL {expected}")
        results.record(f"capture {name}", not wrong,
                       f"{len(compared) - len(wrong)} of {len(compared)} flops as the RTL, {len(masked)} masked, "
                       f"{changed} changed by the capture, {len(rtl[name]['closed'])} of {len(rtl_gates)} gates "
                       f"closed", wrong)
        listing += [f"{name}: {item}" for item in sorted(wrong)]
        summary.append((name, len(compared), len(masked), len(wrong)))

    # Report
    mismatch_file = netlist_build / "mismatches.txt"
    mismatch_file.write_text("".join(f"{line}\n" for line in listing))
    failed = len(results.failures)
    print("")
    print(f"scan capture report for {netlist_path}" + (f", {plant} planted" if plant else ""))
    print(f"  netlist flops: {len(gates.flops)}, {len(in_chain)} in chains, {len(spares)} spare, "
          f"{len(loose)} outside the chains")
    print(f"  RTL register bits: {len(placement.register_bits)}, {len(placement.placed)} with a flop, "
          f"{removed_count} removed by synthesis, {missing_count} missing")
    print(f"  flops masked for SRAM outputs: {len(masked)}")
    print(f"  {'capture':36} {'checked':>8} {'masked':>7} {'mismatches':>11}")
    for name, compared, count, mismatches in summary:
        print(f"  {name:36} {compared:8} {count:7} {mismatches:11}")
    if listing:
        print(f"  every mismatch is listed in {mismatch_file}")
    print(f"  seed {seed}, {time.time() - started:.0f} s")
    print(f"scan capture: {'PASS' if not failed else 'FAIL'}" + (f" ({', '.join(results.failures)})" if failed else ""))
    print(f"{results.passed} passed, {failed} failed", flush=True)
    return not failed, results.failures


def default_netlist():
    results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    final = results / f"{FINAL_STAGE}.v"
    return final if final.exists() else results / "3_place.v"


# The case's counter gate has its enable tied high, so both counter bits load in a clk capture while
# the RTL holds them. The functional inputs stay low, which keeps the RTL's gate closed.
SELF_TEST_NETLIST = CASES / "scan_capture_open_gate.v"
SELF_TEST_DESIGN = {
    "top": "pembina_tde",
    "files": ["tests/cases/scan_capture_counter.sv", "rtl/tde_reset_sync.sv", "rtl/tde_sync.sv",
              "rtl/tde_clock_gate.sv"],
    "macros": [],
}
SELF_TEST_FAILURES = ["capture clk, resets inactive", "capture clk after a rst_n pulse",
                      "capture clk after a ring_rst_n pulse"]


def self_test(build, seed):
    print(f"self-test: {SELF_TEST_NETLIST.name}, expecting exactly the clk captures to fail", flush=True)
    try:
        passed, failures = check(SELF_TEST_NETLIST, None, SELF_TEST_DESIGN, {}, build / "self_test", seed,
                                 inputs_low=True, removed={})
        expected = not passed and failures == SELF_TEST_FAILURES
        if not expected:
            print(f"self-test: failed checks {failures}, expected {SELF_TEST_FAILURES}")
    except (CheckFailed, NetlistError, OSError, subprocess.CalledProcessError) as error:
        print(f"self-test: the case could not run: {error}")
        expected = False
    print(f"self-test: {SELF_TEST_NETLIST.name}: {'as expected' if expected else 'NOT as expected'}")
    print(f"{int(expected)} passed, {int(not expected)} failed")
    return expected


def main():
    parser = argparse.ArgumentParser(description="Load the scan chains of a gate netlist, capture once and unload, "
                                                 "against the RTL started from the same state.")
    parser.add_argument("netlist", nargs="?", help="gate netlist (default: FINAL_STAGE.v, else 3_place.v)")
    parser.add_argument("--design", help="design file of the RTL that the netlist implements (default: DESIGN_FILE)")
    parser.add_argument("--renamed", help="registers that the netlist keeps under old names, as NEW=OLD lines")
    parser.add_argument("--chains", help="chain record to compare with (default: 3_scan_chains.txt)")
    parser.add_argument("--build", help="build folder (default: OWN_CHECKS_DIR/scan_capture)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", choices=FAULTS, help="run on a copy of the netlist with this fault")
    parser.add_argument("--self-test", action="store_true", help="run on the bad case in tests/cases")
    arguments = parser.parse_args()

    build = Path(arguments.build or Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "scan_capture")
    try:
        if shutil.which("verilator") is None or shutil.which("yosys") is None:
            raise CheckFailed("verilator and yosys must be on PATH")
        if arguments.self_test:
            return 0 if self_test(build, arguments.seed) else 1
        results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
        netlist = Path(arguments.netlist) if arguments.netlist else default_netlist()
        record = Path(arguments.chains) if arguments.chains else results / "3_scan_chains.txt"
        design = json.loads((ROOT / (arguments.design or os.environ.get("DESIGN_FILE", "design.json"))).read_text())
        renamed = read_renamed(arguments.renamed) if arguments.renamed else {}
        passed, _ = check(netlist, record, design, renamed, build / netlist.stem, arguments.seed, plant=arguments.plant)
        return 0 if passed else 1
    except (CheckFailed, NetlistError, OSError, subprocess.CalledProcessError) as error:
        print(f"check could not run: {error}")
        print("scan capture: FAIL")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
