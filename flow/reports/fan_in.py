#!/usr/bin/env python3
# Logic in front of register pins

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from netlist import Connectivity, Netlist, NetlistError, library_files, read_liberty  # noqa: E402

PIN_WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


# List the logic that drives a net, one cell a line
# A net that a register, port or tie cell drives ends its branch, and so
# does a net past the depth, which is named with the cell that drives it.
# Each cell is shown with its Liberty function and each input on a line of
# its own below it.
def fan_in(connectivity, net, depth, indent, label, lines):
    driver = connectivity.driver(net)
    if driver is None:
        lines.append(f"{indent}{label}{net}, no single driver")
        return
    instance, pin = driver
    if instance == "PORT":
        lines.append(f"{indent}{label}port {pin}")
        return
    cell = connectivity.cell(instance)
    if cell.is_flop or cell.is_latch or cell.is_clock_gate or cell.name.startswith("sg13g2_tie"):
        lines.append(f"{indent}{label}{instance} {cell.name}")
        return
    if depth == 0:
        lines.append(f"{indent}{label}{net} from {instance} {cell.name}")
        return
    function = cell.functions.get(pin, "?")
    lines.append(f"{indent}{label}{instance} {cell.name} {pin} = {function}")
    for word in sorted(set(PIN_WORD.findall(function))):
        input_net = connectivity.net(instance, word)
        if input_net is None:
            lines.append(f"{indent}  {word}: open")
        else:
            fan_in(connectivity, input_net, depth - 1, indent + "  ", f"{word}: ", lines)


def main():
    parser = argparse.ArgumentParser(description="Print the logic in front of instance pins of a netlist.")
    parser.add_argument("netlist", help="gate netlist")
    parser.add_argument("pins", nargs="+", help="instance pins as INSTANCE/PIN")
    parser.add_argument("--depth", type=int, default=3, help="levels of logic listed")
    arguments = parser.parse_args()
    try:
        cells = read_liberty(library_files())
        print(f"reading {arguments.netlist}", flush=True)
        connectivity = Connectivity(Netlist(arguments.netlist), cells)
        for name in arguments.pins:
            instance, pin = name.rsplit("/", 1)
            if instance not in connectivity.netlist.instances:
                raise NetlistError(f"no instance {instance}")
            net = connectivity.net(instance, pin)
            if net is None:
                raise NetlistError(f"{name} is not connected")
            lines = [name]
            fan_in(connectivity, net, arguments.depth, "  ", "", lines)
            print("\n".join(lines), flush=True)
    except (NetlistError, OSError) as error:
        print(f"fan-in could not be read: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
