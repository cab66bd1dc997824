#!/usr/bin/env python3
# Clock and register power by segment and unit

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "checks"))
import power_ratio  # noqa: E402

TABLE_SCRIPT = Path(__file__).resolve().parent / "clock_power.tcl"
CASES = ROOT / "tests" / "cases"
RUNS = ("idle", "partial", "workload")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
# Rounding of the six-digit report against the sum of the cells, in watts and as a share
TOLERANCE_W = 2e-9


class BreakdownFailed(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for key in ("internal", "switching", "leakage", "total"):
                row[key] = float(row[key])
            rows.append(row)
    if not rows:
        raise BreakdownFailed(f"{path} holds no cells")
    return rows


def unit_of(name):
    return name.replace("\\", "").split(".")[0]


def gate_category(name):
    plain = name.replace("\\", "")
    if "u_unit_gate" in plain:
        return "unit gate"
    if "u_clock_gate" in plain or re.search(r"u_macro_(low|high)", plain):
        return "SRAM gate"
    return "register-group gate"


# Place every cell of one trace in a segment, with each register's clock pin
def breakdown(rows, full_rate, groups):
    unplaced = [row for row in rows if row["kind"] == "unplaced"]
    if unplaced:
        first = unplaced[0]
        raise BreakdownFailed(f"cannot place net {first['segment']} in a segment: it reaches pin {first['parent']} "
                              f"of {first['name']} ({first['master']}), {len(unplaced)} such pins")
    rate = {row["name"]: row for row in full_rate}
    gates = {row["name"]: row for row in rows if row["kind"] == "gate"}
    clock_rows = [row for row in rows if row["kind"] in ("gate", "buffer")]

    by_name = {row["name"]: row for row in clock_rows}

    # Share of its full rate at which each clock driver switches in the trace
    def share(driver):
        if driver.startswith("port:"):
            return 1.0
        if driver not in rate or driver not in by_name:
            raise BreakdownFailed(f"clock driver {driver} is missing from a table")
        full = rate[driver]["switching"]
        if full <= 0:
            raise BreakdownFailed(f"clock driver {driver} shows no switching at the full clock rate")
        return by_name[driver]["switching"] / full

    shares = {}
    segments = defaultdict(lambda: defaultdict(float))
    units = defaultdict(lambda: defaultdict(float))
    for row in clock_rows:
        segment = row["segment"]
        category = "root" if segment.startswith("root:") else gate_category(segment)
        unit = segment if segment.startswith("root:") else unit_of(segment)
        part = "gate cells" if row["kind"] == "gate" else "buffers and wires"
        segments[(category, unit)][part] += row["total"]
        units[unit][f"{category}: {part}"] += row["total"]
    sequential = 0.0
    for row in rows:
        if row["kind"] == "flop":
            if row["parent"] not in shares:
                shares[row["parent"]] = share(row["parent"])
            if row["name"] not in rate:
                raise BreakdownFailed(f"register {row['name']} is missing from the full-rate table")
            row["clock_pin"] = rate[row["name"]]["internal"] * shares[row["parent"]]
            segment = row["segment"]
            category = "root" if segment.startswith("root:") else gate_category(segment)
            unit = segment if segment.startswith("root:") else unit_of(segment)
            segments[(category, unit)]["register clock pins"] += row["clock_pin"]
            units[unit_of(row["name"])]["register clock pins"] += row["clock_pin"]
            units[unit_of(row["name"])]["register data"] += row["total"] - row["clock_pin"]
            sequential += row["total"]
        elif row["kind"] == "register":
            if rate.get(row["name"], {}).get("internal", 0.0) > 0:
                raise BreakdownFailed(f"cannot place register {row['name']} in a segment: it is clocked, "
                                      f"but not from a clock port through buffers and gates")
            units[unit_of(row["name"])]["register data"] += row["total"]
            sequential += row["total"]

    # The segments must add up to the power report's groups
    sums = {"Clock": sum(row["total"] for row in clock_rows), "Sequential": sequential,
            "Combinational": sum(row["total"] for row in rows if row["kind"] == "logic"),
            "Macro": sum(row["total"] for row in rows if row["kind"] == "macro")}
    for group in GROUPS:
        if abs(sums[group] - groups[group]) > TOLERANCE_W + 1e-5 * abs(groups[group]):
            raise BreakdownFailed(f"the segments do not add up: {group} {1e6 * sums[group]:.3f} uW "
                                  f"against {1e6 * groups[group]:.3f} uW in the power report")
    gate_list = sorted(({"gate": name, "parent": row["parent"], "category": gate_category(name),
                         "cell_uw": 1e6 * row["total"]} for name, row in gates.items()),
                       key=lambda item: item["gate"])
    return {"groups_uw": {group: 1e6 * groups[group] for group in GROUPS},
            "segments": {f"{category} | {unit}": {part: 1e6 * value for part, value in parts.items()}
                         for (category, unit), parts in sorted(segments.items())},
            "units": {unit: {part: 1e6 * value for part, value in parts.items()} for unit, parts in sorted(units.items())},
            "gates": gate_list,
            "root_registers": sorted(row["name"] for row in rows if row["kind"] == "flop" and row["segment"].startswith("root:")),
            "clock_pins_uw": 1e6 * sum(row.get("clock_pin", 0.0) for row in rows)}


def groups_of(log_text):
    _, groups = power_ratio.standard_cell_power(log_text)
    return groups


def run_table(layout, dump, name, build):
    table = build / f"{name}_clock.tsv"
    log = build / f"{name}_clock.log"
    environment = dict(os.environ, POWER_DEF=str(layout["def"]), POWER_SPEF=str(layout["spef"] or ""),
                       POWER_TREE_BUILT=layout["tree"], POWER_VCD=str(dump or ""),
                       POWER_SCOPE="power_trace_tb/bench/dut", POWER_TABLE=str(table))
    start = time.time()
    result = power_ratio.run_logged(["openroad", "-exit", "-no_init", "-threads", "4", str(TABLE_SCRIPT)], log,
                                    cwd=ROOT, env=environment)
    if result.returncode != 0 or not table.exists():
        raise BreakdownFailed(f"the power table of {name} was not written, see {log}")
    print(f"{name}: power table in {time.time() - start:.0f} s", flush=True)
    return read_table(table), groups_of(log.read_text())


def print_report(results):
    print("segment | unit: gate cells, buffers and wires, register clock pins (uW) per run")
    keys = sorted({key for result in results.values() for key in result["segments"]})
    for key in keys:
        cells = []
        for test, result in results.items():
            parts = result["segments"].get(key, {})
            cells.append(f"{test} {parts.get('gate cells', 0):8.2f} {parts.get('buffers and wires', 0):8.2f} "
                         f"{parts.get('register clock pins', 0):8.2f}")
        print(f"{key:45s} " + " | ".join(cells))
    for test, result in results.items():
        groups = result["groups_uw"]
        print(f"{test}: clock {groups['Clock']:.2f} uW, sequential {groups['Sequential']:.2f} uW "
              f"(clock pins {result['clock_pins_uw']:.2f}), combinational {groups['Combinational']:.2f} uW: segments add up")


# Sum what a clock port drives in every cycle, from the full-rate table
# Ahead of the first gates nothing stops, so these buffers, wires and clock
# pins toggle at the full rate in every run, idle included. The gates on the
# root are left out, because at the full rate their figure holds their own
# branch's first net as well.
def always_running(full_rate):
    parts = defaultdict(float)
    for row in full_rate:
        if row["kind"] == "unplaced":
            raise BreakdownFailed(f"cannot place net {row['segment']} in a segment")
        if row["kind"] == "buffer" and row["segment"].startswith("root:"):
            parts[f"{row['segment']} buffers and wires"] += row["total"]
        elif row["kind"] == "flop" and row["segment"].startswith("root:"):
            parts[f"{row['segment']} register clock pins"] += row["internal"]
    return {part: 1e6 * value for part, value in sorted(parts.items())}


def measure(arguments):
    results_dir = Path(arguments.results)
    layout = power_ratio.pick_layout(results_dir) if arguments.stage == "final" else power_ratio.stage_layout(results_dir, arguments.stage)
    print(f"breaking down the {layout['name']} layout {layout['def']}"
          + (f" with {layout['spef']}" if layout["spef"] else " with estimated wires"), flush=True)
    build = Path(arguments.build).resolve() / layout["netlist"].stem
    build.mkdir(parents=True, exist_ok=True)
    full_rate, _ = run_table(layout, None, "full_rate", build)
    running = always_running(full_rate)
    for part, value in running.items():
        print(f"always running: {part} {value:.2f} uW")
    print(f"always running: {sum(running.values()):.2f} uW in all")
    if arguments.always_running:
        return
    binary, period = power_ratio.build_simulation(layout["netlist"], build)
    results = {}
    for test in arguments.tests:
        _, dump = power_ratio.trace_run(binary, period, test, build)
        rows, groups = run_table(layout, dump, test, build)
        results[test] = breakdown(rows, full_rate, groups)
    print_report(results)
    report = {"layout": str(layout["def"]), "spef": str(layout["spef"]), "stage": layout["name"],
              "always_running_uw": running, "runs": results}
    out = Path(arguments.json or build / "clock_power.json")
    out.write_text(json.dumps(report, indent=1) + "\n")
    print(f"breakdown written to {out}")


def self_test():
    # Each bad case must stop the breakdown
    cases = ("clock_power_unplaced", "clock_power_short")
    passed = 0
    for case in cases:
        print(f"self-test: {case}, expecting a failure", flush=True)
        try:
            rows = read_table(CASES / f"{case}.tsv")
            full_rate = read_table(CASES / "clock_power_full_rate.tsv")
            groups = groups_of((CASES / f"{case}.txt").read_text())
            breakdown(rows, full_rate, groups)
            print(f"self-test: {case}: accepted, NOT as expected")
        except (BreakdownFailed, power_ratio.CheckFailed) as error:
            print(f"self-test: {case}: failed as expected: {error}")
            passed += 1
    # The good case must add up
    try:
        rows = read_table(CASES / "clock_power_good.tsv")
        result = breakdown(rows, read_table(CASES / "clock_power_full_rate.tsv"),
                           groups_of((CASES / "clock_power_good.txt").read_text()))
        print(f"self-test: clock_power_good: adds up, clock pins {result['clock_pins_uw']:.3f} uW, as expected")
        passed += 1
    except (BreakdownFailed, power_ratio.CheckFailed) as error:
        print(f"self-test: clock_power_good: NOT as expected: {error}")
    print(f"{passed} passed, {len(cases) + 1 - passed} failed")
    return passed == len(cases) + 1


def main():
    parser = argparse.ArgumentParser(description="Break the clock and register power down by segment and unit.")
    parser.add_argument("--results", default=os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    parser.add_argument("--stage", default="final", help="final, or a stage whose power view is written (such as 4_cts)")
    parser.add_argument("--build", default=str(Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "power_ratio"))
    parser.add_argument("--tests", nargs="+", default=list(RUNS), choices=RUNS)
    parser.add_argument("--json", help="breakdown file (default: in the build folder)")
    parser.add_argument("--always-running", action="store_true",
                        help="give only what the clock ports drive in every cycle, without a simulation")
    parser.add_argument("--self-test", action="store_true", help="run the bad and good tables in tests/cases")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            return 0 if self_test() else 1
        measure(arguments)
        return 0
    except (BreakdownFailed, power_ratio.CheckFailed, OSError, subprocess.CalledProcessError) as error:
        print(f"breakdown failed: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
