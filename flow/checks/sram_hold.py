#!/usr/bin/env python3
# Hold buffers on SRAM inputs

import argparse
import os
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, library_files, read_liberty  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases"))
LIMIT = 100
MACRO_PREFIX = "RM_IHPSG13_"
CLOCK_PINS = ("A_CLK", "A_BIST_CLK")
# The router names every buffer that hold repair inserts with this prefix.
HOLD_PREFIX = "hold"


# Walk back from each SRAM input through buffers and delay cells, and collect the hold buffers
def measure(netlist_path):
    print(f"reading {netlist_path}", flush=True)
    netlist = Netlist(netlist_path)
    connectivity = Connectivity(netlist, read_liberty(library_files()))
    macros = [instance for instance in netlist.instances.values() if instance.master.startswith(MACRO_PREFIX)]
    print(f"{len(netlist.instances)} instances, {len(macros)} SRAMs", flush=True)
    if not macros:
        raise NetlistError("the netlist has no SRAM")

    found = {}
    for macro in macros:
        cell = connectivity.cells.get(macro.master)
        if cell is None:
            raise NetlistError(f"no Liberty for {macro.master}")
        for pin in macro.pins:
            if cell.directions.get(pin) != "input" or pin in CLOCK_PINS:
                continue
            for bit in macro.pins[pin]:
                net = connectivity.find(bit)
                seen = set()
                while net not in seen:
                    seen.add(net)
                    driver = connectivity.driver(net)
                    if driver is None or driver[0] == "PORT":
                        break
                    owner = driver[0]
                    follower = connectivity.cell(owner).follower()
                    if follower is None:
                        break
                    if owner.startswith(HOLD_PREFIX):
                        found.setdefault(owner, macro.name)
                    net = connectivity.net(owner, follower[0])

    per_macro = Counter(found.values())
    for macro in macros:
        print(f"  {macro.name}: {per_macro[macro.name]} hold buffers")
    print(f"{len(found)} hold buffers on SRAM inputs (limit at most {LIMIT})")
    return len(found)


def default_netlist():
    results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    return results / "7_final.v"


def check(path):
    count = measure(path)
    ok = count <= LIMIT
    print(f"SRAM hold buffers: {'pass' if ok else 'FAIL'}")
    return ok


def self_test(build):
    from sram_hold_case import write_case
    case = write_case(build, LIMIT + 1)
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
    parser = argparse.ArgumentParser(description="Count the hold buffers on SRAM inputs.")
    parser.add_argument("netlist", nargs="?", help="gate netlist (default: 7_final.v)")
    parser.add_argument("--self-test", action="store_true", help="run on a bad case made by tests/cases")
    arguments = parser.parse_args()
    build = Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "sram_hold"
    try:
        if arguments.self_test:
            return 0 if self_test(build) else 1
        ok = check(Path(arguments.netlist) if arguments.netlist else default_netlist())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"check could not run: {error}")
        ok = False
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
