#!/usr/bin/env python3
# Flops behind clock gates

import argparse
import os
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, library_files, module_of, read_liberty  # noqa: E402

# Final layout stage, 11_final once the metal fix has run
FINAL_STAGE = os.environ.get("FINAL_STAGE", "7_final")

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
LIMIT_PCT = 85.0


# Walk back from a clock pin through buffers and inverters to a gate or a port
def clock_source(connectivity, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = connectivity.driver(net)
        if driver is None:
            return "undriven", net
        owner, pin = driver
        if owner == "PORT":
            return "port", pin
        cell = connectivity.cell(owner)
        if cell.is_clock_gate:
            return "gate", owner
        follower = cell.follower()
        if follower is None:
            return "logic", f"{owner} ({cell.name})"
        net = connectivity.net(owner, follower[0])
    return "loop", net


def measure(netlist_path):
    print(f"reading {netlist_path}", flush=True)
    netlist = Netlist(netlist_path)
    connectivity = Connectivity(netlist, read_liberty(library_files()))
    flops = [instance for instance in netlist.instances.values()
             if instance.master in connectivity.cells and connectivity.cells[instance.master].is_flop]
    print(f"{len(netlist.instances)} instances, {len(flops)} flops", flush=True)
    if not flops:
        raise NetlistError("the netlist has no flops")

    gated = 0
    ungated = {}
    sources = Counter()
    for flop in flops:
        cell = connectivity.cells[flop.master]
        kind, source = clock_source(connectivity, connectivity.net(flop.name, cell.clock_pin))
        if kind == "gate":
            gated += 1
            continue
        ungated.setdefault(module_of(flop.name), []).append(flop.name)
        sources[f"{kind} {source}"] += 1

    share = 100.0 * gated / len(flops)
    print(f"{gated} of {len(flops)} flops behind clock gates ({share:.2f}%, limit at least {LIMIT_PCT:.0f}%)")
    print(f"{len(flops) - gated} ungated flops by module:")
    for module, names in sorted(ungated.items(), key=lambda item: (-len(item[1]), item[0])):
        print(f"  {module}: {len(names)}")
        for name in sorted(names):
            print(f"    {name}")
    print("ungated clock sources:")
    for source, count in sources.most_common():
        print(f"  {count:6d}  {source}")
    return share


def default_netlist():
    results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    final = results / f"{FINAL_STAGE}.v"
    return final if final.exists() else results / "3_place.v"


def check(path):
    share = measure(path)
    ok = share >= LIMIT_PCT
    print(f"gated flops: {'pass' if ok else 'FAIL'}")
    return ok


def self_test():
    case = CASES / "gated_flops_few.v"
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
    parser = argparse.ArgumentParser(description="Measure the share of flops behind clock gates.")
    parser.add_argument("netlist", nargs="?", help="gate netlist (default: FINAL_STAGE.v, else 3_place.v)")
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
