#!/usr/bin/env python3
# Hold buffers on SRAM inputs

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, library_files, read_liberty  # noqa: E402

# Final layout stage, 11_final once the metal fix has run
FINAL_STAGE = os.environ.get("FINAL_STAGE", "7_final")

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
LIMIT = 100
HOLD_PREFIX = "hold"
MACRO_PREFIX = "RM_IHPSG13_"


# Collect the hold buffers in the logic cone that drives a net
# The walk goes back through logic cells and stops at flops, latches, gates,
# macros, tie cells and ports, so a buffer shared by several pins counts once.
def cone_buffers(connectivity, net, found, seen):
    front = [net]
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in connectivity.drivers.get(net, []):
            if owner == "PORT":
                continue
            instance = connectivity.netlist.instances[owner]
            cell = connectivity.cells[instance.master]
            if instance.master.startswith(MACRO_PREFIX) or cell.is_flop or cell.is_latch or cell.is_clock_gate:
                continue
            if owner.startswith(HOLD_PREFIX):
                found.add(owner)
            for input_pin, direction in cell.directions.items():
                if direction == "input":
                    for bit in instance.pins.get(input_pin, []):
                        front.append(connectivity.find(bit))


def measure(netlist_path):
    print(f"reading {netlist_path}", flush=True)
    netlist = Netlist(netlist_path)
    connectivity = Connectivity(netlist, read_liberty(library_files()))
    if connectivity.unknown:
        raise NetlistError(f"no Liberty for {sorted(connectivity.unknown)[0]}")
    macros = [instance for instance in netlist.instances.values() if instance.master.startswith(MACRO_PREFIX)]
    if not macros:
        raise NetlistError("the netlist has no SRAM")

    total = set()
    for macro in sorted(macros, key=lambda instance: instance.name):
        cell = connectivity.cells[macro.master]
        found = set()
        seen = set()
        for pin, bits in macro.pins.items():
            if cell.directions.get(pin) != "input" or pin.endswith("CLK"):
                continue
            for bit in bits:
                cone_buffers(connectivity, connectivity.find(bit), found, seen)
        print(f"  {macro.name}: {len(found)} hold buffers")
        total |= found
    print(f"{len(total)} hold buffers on the inputs of {len(macros)} SRAMs (limit at most {LIMIT})")
    return len(total)


def default_netlist():
    results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    return results / f"{FINAL_STAGE}.v"


def check(path):
    count = measure(path)
    ok = count <= LIMIT
    print(f"SRAM hold buffers: {'pass' if ok else 'FAIL'}")
    return ok


def self_test():
    case = CASES / "sram_hold_padded.v"
    print(f"self-test: {case.name}, expecting a failure", flush=True)
    try:
        expected = not check(case)
    except (NetlistError, OSError) as error:
        print(f"self-test: the case could not be read: {error}")
        expected = False
    print(f"self-test: {case.name}: {'as expected' if expected else 'NOT as expected'}")
    print(f"{int(expected)} passed, {int(not expected)} failed")
    return expected


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers on the SRAM inputs of a netlist.")
    parser.add_argument("netlist", nargs="?", help="gate netlist (default: FINAL_STAGE.v)")
    parser.add_argument("--self-test", action="store_true", help="run on the bad case in tests/cases")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            return 0 if self_test() else 1
        ok = check(Path(arguments.netlist) if arguments.netlist else default_netlist())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"check could not run: {error}")
        ok = False
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
