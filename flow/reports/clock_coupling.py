#!/usr/bin/env python3
# Clock net coupling

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from netlist import Connectivity, Netlist, NetlistError, library_files, read_liberty  # noqa: E402

LEVELS = ("trunk", "intermediate", "leaf")
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
WORST_COUNT = 15
WORST_MIN_FF = 5.0


class SpefError(Exception):
    pass


class ClockNet:
    def __init__(self, name, clock, level, loads, sinks):
        self.name = name
        self.clock = clock
        self.level = level
        self.loads = loads
        self.sinks = sinks
        self.grounded = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.neighbours = Counter()
        self.switching = 0.0

    def total(self):
        return self.grounded + self.coupling


def clock_ports(sdc_path):
    ports = []
    for line in Path(sdc_path).read_text().splitlines():
        if line.lstrip().startswith("create_clock"):
            match = re.search(r"\[get_ports\s+\{?([^\]}]+)\}?\]", line)
            if match:
                ports.extend(match.group(1).split())
    if not ports:
        raise NetlistError(f"{sdc_path} puts no clock on a port")
    return ports


# Walk the trees from the clock ports
# Buffers and inverters are followed from their input, clock gates from their
# clock pin. A net that drives a register or macro clock pin is a leaf, and
# the nets above the leaves are trunk until the first clock gate and
# intermediate behind it.
def walk_trees(connectivity, ports):
    nets = {}
    for port in ports:
        front = [(connectivity.find(port), False)]
        while front:
            net, gated = front.pop()
            if net in nets:
                continue
            sinks = 0
            below = []
            loads = connectivity.loads.get(net, [])
            for owner, pin in loads:
                if owner == "PORT":
                    sinks += 1
                    continue
                cell = connectivity.cell(owner)
                follower = cell.follower()
                if follower is not None and pin == follower[0]:
                    below.append((connectivity.net(owner, follower[1]), gated))
                elif cell.is_clock_gate and pin == cell.clock_pin:
                    output = [name for name, direction in cell.directions.items() if direction == "output"]
                    below.append((connectivity.net(owner, output[0]), True))
                else:
                    sinks += 1
            level = "leaf" if sinks else ("intermediate" if gated else "trunk")
            nets[net] = ClockNet(net, port, level, len(loads), sinks)
            front.extend((child, child_gated) for child, child_gated in below if child is not None)
    return nets


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the wire capacitance, coupling and resistance of the clock nets
# Coupling capacitors are listed under both nets of a pair, so each net sums
# those of its own section. A capacitor can sit on a pin node, whose net is
# known only from the connections of every net, so the neighbours are found
# once the whole file has been read.
def read_spef(path, nets):
    capacitance_unit = None
    resistance_unit = None
    names = {}
    pin_nets = {}
    couplings = []
    current = None
    current_key = None
    section = None
    found = set()
    seen_nets = 0
    started = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if not started and keyword != "*SPEF":
                raise SpefError(f"{path} does not begin with *SPEF")
            started = True
            if keyword == "*C_UNIT":
                capacitance_unit = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
            elif keyword == "*R_UNIT":
                resistance_unit = float(fields[1]) * RESISTANCE_UNITS[fields[2].upper()]
            elif keyword == "*D_NET":
                if section is not None:
                    raise SpefError(f"line {number}: *D_NET inside the unfinished net {current_key}")
                if capacitance_unit is None or resistance_unit is None:
                    raise SpefError(f"line {number}: a net comes before *C_UNIT and *R_UNIT")
                current_key = fields[1]
                current = nets.get(plain_name(names.get(current_key, current_key)))
                section = "*D_NET"
                seen_nets += 1
                if seen_nets % 10000 == 0:
                    print(f"  {seen_nets} nets read", flush=True)
            elif keyword == "*END":
                if section is None:
                    raise SpefError(f"line {number}: *END outside a net")
                if current is not None:
                    found.add(current.name)
                current = None
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if section is None:
                    raise SpefError(f"line {number}: {keyword} outside a net")
                section = keyword
            elif keyword.startswith("*") and section is None and len(fields) == 2 and keyword[1:].isdigit():
                names[keyword] = fields[1]
            elif section == "*CONN":
                if keyword not in ("*I", "*P") or len(fields) < 3:
                    raise SpefError(f"line {number}: unknown connection {keyword}")
                pin_nets[fields[1]] = current_key
            elif section == "*CAP":
                try:
                    value = float(fields[-1]) * capacitance_unit
                except ValueError:
                    raise SpefError(f"line {number}: capacitor without a value") from None
                if current is None:
                    continue
                if len(fields) == 3:
                    current.grounded += value
                elif len(fields) == 4:
                    current.coupling += value
                    couplings.append((current, current_key, fields[1], fields[2], value))
                else:
                    raise SpefError(f"line {number}: capacitor with {len(fields)} fields")
            elif section == "*RES":
                if len(fields) != 4:
                    raise SpefError(f"line {number}: resistor with {len(fields)} fields")
                if current is not None:
                    current.resistance += float(fields[3]) * resistance_unit
    if section is not None:
        raise SpefError(f"{path} ends inside the net {plain_name(names.get(current_key, current_key))}")
    if seen_nets == 0:
        raise SpefError(f"{path} holds no net")

    # Name the neighbour of every coupling
    for net, key, first, second, value in couplings:
        first_net = pin_nets.get(first, first.split(":")[0])
        second_net = pin_nets.get(second, second.split(":")[0])
        other = first_net if second_net == key else second_net
        net.neighbours[plain_name(names.get(other, other))] += value
    return found


# Sort each coupling by what the neighbour carries
# A tie net is constant, so its coupling loads the clock as grounded
# capacitance does. A net's coupling to its own wires is no crosstalk either.
def neighbour_kind(net, other, nets, constants):
    if other == net.name:
        return "own"
    if other in nets:
        return "clock"
    if other in constants:
        return "constant"
    return "signal"


def coupling_by_kind(net, nets, constants):
    kinds = Counter()
    for other, value in net.neighbours.items():
        kinds[neighbour_kind(net, other, nets, constants)] += value
    return kinds


def constant_nets(connectivity):
    constants = set()
    for net, drivers in connectivity.drivers.items():
        for owner, pin in drivers:
            if owner == "PORT":
                continue
            cell = connectivity.cell(owner)
            if "input" not in cell.directions.values() and not cell.is_flop and not cell.is_latch:
                constants.add(net)
    return constants


def write_report(nets, constants, spef_path, out_dir):
    lines = [f"Clock net coupling in {spef_path}", ""]
    lines.append("Wire capacitance in fF, pins left out. Coupling is sorted by the neighbour: the net's own")
    lines.append("wires, other clock nets, constant tie nets and switching signals. Share is the coupling")
    lines.append("to clock and signal nets over the wire total.")
    lines.append("")

    # Sum each level
    lines.append(f"{'level':<13} {'nets':>5} {'total':>9} {'grounded':>9} {'own':>6} {'clock':>7} "
                 f"{'constant':>8} {'signal':>7} {'share':>6} {'ohm/net':>8}")
    for level in LEVELS + ("all",):
        members = [net for net in nets.values() if level in ("all", net.level)]
        kinds = Counter()
        for net in members:
            kinds.update(coupling_by_kind(net, nets, constants))
        grounded = sum(net.grounded for net in members)
        total = grounded + sum(kinds.values())
        share = (kinds["clock"] + kinds["signal"]) / total if total > 0 else 0.0
        resistance = sum(net.resistance for net in members) / max(len(members), 1)
        lines.append(f"{level:<13} {len(members):>5} {total:>9.1f} {grounded:>9.1f} {kinds['own']:>6.1f} "
                     f"{kinds['clock']:>7.1f} {kinds['constant']:>8.1f} {kinds['signal']:>7.1f} {share:>6.3f} "
                     f"{resistance:>8.0f}")

    # List the worst nets of each level
    for level in LEVELS:
        members = [net for net in nets.values() if net.level == level and net.total() >= WORST_MIN_FF]
        for net in members:
            kinds = coupling_by_kind(net, nets, constants)
            net.switching = kinds["clock"] + kinds["signal"]
        members.sort(key=lambda net: net.switching / net.total(), reverse=True)
        lines.append("")
        lines.append(f"Worst {level} nets by share, of those over {WORST_MIN_FF:.0f} fF")
        lines.append(f"{'net':<30} {'total':>7} {'coupled':>7} {'share':>6}  largest neighbours, fF")
        for net in members[:WORST_COUNT]:
            others = [(other, value) for other, value in net.neighbours.most_common() if other != net.name]
            largest = ", ".join(f"{other} ({neighbour_kind(net, other, nets, constants)}) {value:.2f}"
                                for other, value in others[:3])
            lines.append(f"{net.name:<30} {net.total():>7.1f} {net.switching:>7.2f} "
                         f"{net.switching / net.total():>6.3f}  {largest}")

    # Write the report and a table of every net
    text = "\n".join(lines) + "\n"
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "clock_coupling.txt").write_text(text)
    with open(out_dir / "clock_coupling_nets.tsv", "w") as table:
        table.write("net\tclock\tlevel\tsinks\tgrounded_ff\town_ff\tclock_ff\tconstant_ff\tsignal_ff\t"
                    "resistance_ohm\n")
        for net in sorted(nets.values(), key=lambda net: net.name):
            kinds = coupling_by_kind(net, nets, constants)
            table.write(f"{net.name}\t{net.clock}\t{net.level}\t{net.sinks}\t{net.grounded:.4f}\t"
                        f"{kinds['own']:.4f}\t{kinds['clock']:.4f}\t{kinds['constant']:.4f}\t"
                        f"{kinds['signal']:.4f}\t{net.resistance:.2f}\n")
    print(text, end="")
    print(f"written to {out_dir}")


def main():
    parser = argparse.ArgumentParser(description="Coupling of the clock nets in an extraction")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        ports = clock_ports(arguments.sdc)
        print(f"reading {arguments.netlist}", flush=True)
        connectivity = Connectivity(Netlist(arguments.netlist), read_liberty(library_files()))
        if connectivity.unknown:
            raise NetlistError(f"no Liberty for {sorted(connectivity.unknown)[0]}")
        nets = walk_trees(connectivity, ports)
        constants = constant_nets(connectivity)
        counts = Counter(net.level for net in nets.values())
        print(f"clock trees of {', '.join(ports)}: " + ", ".join(f"{counts[level]} {level}" for level in LEVELS),
              flush=True)

        print(f"reading {arguments.spef}", flush=True)
        found = read_spef(arguments.spef, nets)
    except (NetlistError, SpefError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # Expect a wire on every net that has a load
    unloaded = sorted(name for name, net in nets.items() if net.loads == 0)
    if unloaded:
        print(f"{len(unloaded)} clock nets drive nothing and have no wire: {', '.join(unloaded[:5])}")
    missing = sorted(name for name in set(nets) - found if nets[name].loads > 0)
    if missing:
        print(f"error: {arguments.spef} lacks {len(missing)} clock nets, first {', '.join(missing[:5])}",
              file=sys.stderr)
        return 1
    write_report(nets, constants, arguments.spef, Path(arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
