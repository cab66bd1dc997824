#!/usr/bin/env python3
"""Synthesized cells by unit.

Writes synth_units.txt beside the other reports: the standard cells of the
synthesized netlist counted by the unit that they belong to.
"""

import argparse
import collections
import os
import re
import sys

# Units in the order of the specification's unit table
UNITS = [
    ("u_aspect", "Aspect corrector"),
    ("u_accumulator", "Accumulator"),
    ("u_sweep", "Sweep"),
    ("u_sweep.u_lane", "Significance lane"),
    ("u_candidates", "Candidates"),
    ("u_matcher", "Matcher"),
    ("u_ring_node", "Ring node"),
    ("u_registers", "Registers"),
    ("u_bus_west", "Bus stage, west"),
    ("u_bus_east", "Bus stage, east"),
    ("u_clock_control", "Clock control"),
    ("top", "Reset synchronizers, top level"),
]

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


def output_pins(liberty_files):
    """Return {cell: set of output pin names} from the Liberty files."""
    outputs = collections.defaultdict(set)
    for path in liberty_files:
        cell = None
        pins = []
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pins.append(match.group(2))
                    continue
                if cell and pins and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(re.sub(r"\[.*", "", pins[-1]))
    return outputs


def read_netlist(path):
    """Return the instances as (cell, name, {pin: [nets]}) in netlist order."""
    instances = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            if line.strip() == ");":
                instances.append(current)
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                raise SystemExit(f"unparsed line in {current[1]}: {line.rstrip()}")
            nets = [net.lstrip("\\") for net in NAME.findall(match.group(2))]
            current[2][match.group(1)] = nets
    return instances


def unit_of(name):
    if re.match(r"u_sweep\.lane\[\d+\]\.u_lane\.", name):
        return "u_sweep.u_lane"
    match = re.match(r"(u_[a-z_]+)\.", name)
    if match and match.group(1) in {unit for unit, _ in UNITS}:
        return match.group(1)
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    liberty_files = os.environ["LIB_FILES"].split()

    # Read the cells' pin directions and the netlist
    outputs = output_pins(liberty_files)
    instances = read_netlist(arguments.netlist)
    print(f"read {len(instances)} instances from {arguments.netlist}")

    # Find the driver and the loads of every net
    drivers = {}
    loads = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in outputs:
            raise SystemExit(f"no Liberty cell {cell} for {name}")
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[cell]:
                    drivers[net] = index
                else:
                    loads[net].append(index)

    # Name the unit of each cell
    # Registers, clock gates and macros keep their hierarchical instance
    # names. Logic cells and their output nets are numbered, so a logic cell
    # takes the unit of the registers, gates and macros that its outputs
    # reach.
    unit = [None] * len(instances)
    rule = [None] * len(instances)
    for index, (cell, name, pins) in enumerate(instances):
        if not re.match(r"_\d+_$", name):
            unit[index], rule[index] = unit_of(name), "instance name"

    def walk(index, forward, cache):
        """Units of the named cells that a logic cell reaches, forward to its
        loads or backward to its drivers."""
        found = set()
        cache[index] = found
        stack = [index]
        seen = {index}
        while stack:
            cell, name, pins = instances[stack.pop()]
            for pin, nets in pins.items():
                if (pin in outputs[cell]) != forward:
                    continue
                for net in nets:
                    neighbours = loads.get(net, []) if forward else [drivers.get(net)]
                    for other in neighbours:
                        if other is None:
                            continue
                        if rule[other] == "instance name":
                            found.add(unit[other])
                        elif other in cache:
                            found |= cache[other]
                        elif other not in seen:
                            seen.add(other)
                            stack.append(other)
        return found

    # Settle a cell that reaches several units by the registers that feed it
    ahead = {}
    behind = {}
    for index in range(len(instances)):
        if unit[index] is not None:
            continue
        units = walk(index, True, ahead)
        rule[index] = "fanout"
        if len(units) > 1:
            sources = walk(index, False, behind)
            common = units & sources
            units = common if len(common) == 1 else sources if len(sources) == 1 else units
            rule[index] = "fanin"
        unit[index] = next(iter(units)) if len(units) == 1 else "shared" if units else "top"

    # Count by unit
    counts = collections.Counter()
    detail = collections.defaultdict(collections.Counter)
    for index, (cell, name, pins) in enumerate(instances):
        if cell.startswith("RM_"):
            continue
        counts[unit[index]] += 1
        kind = "register" if re.match(r"sg13g2_s?df", cell) else "gate" if "lgcp" in cell else "logic"
        detail[unit[index]][kind] += 1
        detail[unit[index]][rule[index]] += 1
    total = sum(counts.values())

    lines = [f"# generated by flow/reports/synth_units.py from {arguments.netlist}"]
    lines.append(f"{'unit':<32} {'instance':<16} {'cells':>7} {'regs':>6} {'gates':>5} "
                 f"{'logic':>6} {'fanin':>6}")
    order = [key for key, _ in UNITS] + sorted(set(counts) - {key for key, _ in UNITS})
    for key in order:
        label = dict(UNITS).get(key, "Logic reaching several units")
        row = detail[key]
        lines.append(f"{label:<32} {key:<16} {counts[key]:>7} {row['register']:>6} "
                     f"{row['gate']:>5} {row['logic']:>6} {row['fanin']:>6}")
    lines.append(f"{'Total standard cells':<49} {total:>7}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
