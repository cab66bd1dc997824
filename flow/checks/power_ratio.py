#!/usr/bin/env python3
# Idle and partial power against full load

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

# Final layout stage, 11_final once the metal fix has run
FINAL_STAGE = os.environ.get("FINAL_STAGE", "7_final")

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
HARNESS = ROOT / "tb" / "power_trace_tb.sv"
GATE_MODEL = ROOT / "tb" / "sg13g2_slgcp_1.v"
POWER_SCRIPT = Path(__file__).resolve().parent / "power_ratio.tcl"
RUNS = ("workload", "partial", "idle")
LIMITS_PCT = {"idle": 15.0, "partial": 35.0}
# Release 1.0 measured these on its routed layout (run r09) at 8.333 ns, and a later release may not
# spend more energy per cycle, so a faster grade's bound grows with its clock.
LIMITS_MW = {"idle": 1.2417, "partial": 1.9271}
RELEASE_PERIOD_NS = 8.333
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")


class CheckFailed(Exception):
    pass


def run_logged(command, log, **options):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)


# Pick the routed layout with its parasitics, else the placed one
def pick_layout(results):
    final = {"netlist": results / f"{FINAL_STAGE}.v", "def": results / f"{FINAL_STAGE}.def", "spef": results / f"{FINAL_STAGE}.spef",
             "tree": "1", "name": "routed"}
    placed = {"netlist": results / "3_place.v", "def": results / "3_place.def", "spef": None,
              "tree": "0", "name": "placed"}
    layout = final if final["netlist"].exists() and final["def"].exists() else placed
    for key in ("netlist", "def", "spef"):
        if layout[key] is not None and not layout[key].exists():
            raise CheckFailed(f"missing {layout[key]}")
    return layout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Files of a stage's power view, and the database that they were written from
def view_files(results, stage):
    view = results / "power_view"
    return {"odb": results / f"{stage}.odb", "netlist": view / f"{stage}.v", "def": view / f"{stage}.def",
            "spef": view / f"{stage}.spef"}, view / f"{stage}.json"


def stamp_view(results, stage):
    files, stamp = view_files(results, stage)
    for key, path in files.items():
        if not path.exists():
            raise CheckFailed(f"missing {path}")
    stamp.write_text(json.dumps({"stage": stage, **{key: sha256(path) for key, path in files.items()}}, indent=1) + "\n")
    print(f"stamped the power view of {stage} with its database {files['odb']}")


# Pick a stage's view, which must come whole from the stage's present database
def stage_layout(results, stage):
    files, stamp = view_files(results, stage)
    if not stamp.exists():
        raise CheckFailed(f"missing {stamp}: the view of {stage} was never written")
    recorded = json.loads(stamp.read_text())
    if recorded.get("stage") != stage:
        raise CheckFailed(f"{stamp} is the view of stage {recorded.get('stage')}, not of {stage}")
    for key, path in files.items():
        if not path.exists():
            raise CheckFailed(f"missing {path}")
        if sha256(path) != recorded.get(key):
            raise CheckFailed(f"{path} is not the file that the view of {stage} was written with: "
                              f"it comes from another stage or layout")
    spef = files["spef"].read_text(errors="replace")
    if "*D_NET" not in spef:
        raise CheckFailed(f"{files['spef']} holds no parasitics")
    return {"netlist": files["netlist"], "def": files["def"], "spef": files["spef"], "tree": "1",
            "name": f"{stage} stage with estimated wires"}


def build_simulation(netlist, build):
    build.mkdir(parents=True, exist_ok=True)
    libraries = os.environ.get("TYP_LIB_FILES", "").split()
    if not libraries:
        raise CheckFailed("TYP_LIB_FILES is not set")
    cell_models = build / "cells.v"
    if not cell_models.exists() or cell_models.stat().st_mtime < Path(libraries[0]).stat().st_mtime:
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {libraries[0]}; "
                        f"write_verilog -noattr {cell_models}"], check=True, stdout=subprocess.DEVNULL)

    design = json.loads((ROOT / os.environ.get("DESIGN_FILE", "design.json")).read_text())
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [sram / f"{name}.v" for name in design["macros"]]
    files = [cell_models, GATE_MODEL] + models + [netlist.resolve()] \
        + [ROOT / path for path in design["bench"]["files"]] + [HARNESS]
    missing = [str(path) for path in files if not Path(path).exists()]
    if missing:
        raise CheckFailed(f"missing {missing[0]}")

    # Reuse a build that is newer than every source
    binary = build / "obj" / "bench"
    if binary.exists() and all(binary.stat().st_mtime > Path(path).stat().st_mtime for path in files):
        print(f"reusing {binary}", flush=True)
        return binary, float(design["clocks"][0]["period_ns"])

    print(f"building the testbench on {netlist} in {build}", flush=True)
    start = time.time()
    log = build / "verilator_build.log"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--trace", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", "power_trace_tb",
               "-Mdir", str(build / "obj"), "-o", "bench"] + [str(path) for path in files]
    if run_logged(command, log).returncode != 0:
        raise CheckFailed(f"the testbench did not build, see {log}")
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return binary, float(design["clocks"][0]["period_ns"])


# Run the test once for its window and verdict, then again to trace the window
def trace_run(binary, period, test, build):
    arguments = [str(binary), f"+test={test}", f"+period_ns={period}"]
    log = build / f"{test}.log"
    start = time.time()
    run_logged(arguments, log, cwd=ROOT)
    text = log.read_text()
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        raise CheckFailed(f"test={test} did not pass on the netlist, see {log}")
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise CheckFailed(f"test={test} printed no window, see {log}")
    window = (float(figures["window_start_ns"]), float(figures["window_end_ns"]))
    print(f"test={test}: BENCH PASS, window {window[0]:.1f} to {window[1]:.1f} ns ({time.time() - start:.0f} s)",
          flush=True)

    dump = build / f"{test}.vcd"
    trace_log = build / f"{test}_trace.log"
    start = time.time()
    run_logged(arguments + [f"+trace_from_ns={window[0]}", f"+trace_to_ns={window[1]}", f"+trace_file={dump}"],
               trace_log, cwd=ROOT)
    if "TRACE OFF" not in trace_log.read_text() or not dump.exists():
        raise CheckFailed(f"test={test} left no trace, see {trace_log}")
    print(f"test={test}: traced {dump.stat().st_size / 1e6:.0f} MB ({time.time() - start:.0f} s)", flush=True)
    return window, dump


def analyze_power(layout, dump, test, build):
    environment = dict(os.environ, POWER_DEF=str(layout["def"]), POWER_SPEF=str(layout["spef"] or ""),
                       POWER_TREE_BUILT=layout["tree"], POWER_VCD=str(dump), POWER_SCOPE="power_trace_tb/bench/dut")
    log = build / f"{test}_power.log"
    start = time.time()
    result = run_logged(["openroad", "-exit", "-no_init", "-threads", "4", str(POWER_SCRIPT)], log,
                        cwd=ROOT, env=environment)
    if result.returncode != 0:
        raise CheckFailed(f"power analysis of test={test} stopped, see {log}")
    print(f"test={test}: power read in {time.time() - start:.0f} s", flush=True)
    return log.read_text()


# Sum the standard-cell groups of a power report, in watts
def standard_cell_power(report):
    groups = {}
    for line in report.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in STANDARD_GROUPS + ("Macro", "Pad", "Total"):
            try:
                groups[words[0]] = float(words[4])
            except ValueError:
                continue
    missing = [group for group in STANDARD_GROUPS + ("Macro", "Total") if group not in groups]
    if missing:
        raise CheckFailed(f"the power report has no {missing[0]} row")
    return sum(groups[group] for group in STANDARD_GROUPS), groups


def judge(powers, period=RELEASE_PERIOD_NS):
    results = []
    full = powers["workload"]
    print(f"full load: {1e3 * full:.4f} mW of standard-cell power")
    if full <= 0:
        raise CheckFailed("full load shows no power")
    for test, limit in LIMITS_PCT.items():
        ratio = 100.0 * powers[test] / full
        ok = ratio <= limit
        results.append(ok)
        print(f"check {test} ratio: {1e3 * powers[test]:.4f} mW, {ratio:.1f}% of full load "
              f"(limit {limit:.0f}%): {'pass' if ok else 'FAIL'}", flush=True)
    for test, limit in LIMITS_MW.items():
        limit *= RELEASE_PERIOD_NS / period
        ok = 1e3 * powers[test] <= limit
        results.append(ok)
        print(f"check {test} power: {1e3 * powers[test]:.4f} mW (limit {limit:.4f} mW): "
              f"{'pass' if ok else 'FAIL'}", flush=True)
    return results


def check(build, stage=None):
    results_dir = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    layout = stage_layout(results_dir, stage) if stage else pick_layout(results_dir)
    print(f"measuring the {layout['name']} layout {layout['def']}"
          + (f" with {layout['spef']}" if layout["spef"] else " with estimated wires"), flush=True)
    build = build / layout["netlist"].stem
    binary, period = build_simulation(layout["netlist"], build)
    powers = {}
    windows = {}
    for test in RUNS:
        windows[test], dump = trace_run(binary, period, test, build)
        report = analyze_power(layout, dump, test, build)
        powers[test], groups = standard_cell_power(report)
        print(f"test={test}: standard cells {1e3 * powers[test]:.4f} mW (sequential {1e3 * groups['Sequential']:.4f}, "
              f"combinational {1e3 * groups['Combinational']:.4f}, clock {1e3 * groups['Clock']:.4f}), "
              f"macros {1e3 * groups['Macro']:.4f} mW left out", flush=True)
    lengths = {test: round(window[1] - window[0], 1) for test, window in windows.items()}
    same = len(set(lengths.values())) == 1
    results = [same]
    print(f"check windows: {', '.join(f'{test} {length} ns' for test, length in lengths.items())}: "
          f"{'pass' if same else 'FAIL'}", flush=True)
    results += judge(powers, period)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


def self_test():
    # Each bad case and the verdicts it must give: idle ratio, partial ratio, idle power, partial power
    cases = {"power_idle_high.txt": [False, True, False, True],
             "power_partial_above_release.txt": [True, True, True, False]}
    passed = 0
    for name, verdicts in cases.items():
        case = CASES / name
        print(f"self-test: {name}, expecting {verdicts}", flush=True)
        try:
            sections = re.split(r"^=== (\S+) ===$", case.read_text(), flags=re.M)
            reports = dict(zip(sections[1::2], sections[2::2]))
            powers = {test: standard_cell_power(reports[test])[0] for test in RUNS}
            expected = judge(powers) == verdicts
        except (CheckFailed, OSError, KeyError) as error:
            print(f"self-test: the case could not be read: {error}")
            expected = False
        print(f"self-test: {name}: {'as expected' if expected else 'NOT as expected'}")
        passed += int(expected)
    print(f"{passed} passed, {len(cases) - passed} failed")
    return passed == len(cases)


def view_self_test():
    # A stage's view must be refused when a file is missing or from another database
    passed = 0
    with tempfile.TemporaryDirectory() as folder:
        results = Path(folder)
        (results / "power_view").mkdir()
        files, _ = view_files(results, "4_cts")
        for key, path in files.items():
            path.write_text(f"{key} of the stage\n*D_NET net 1.0\n")
        stamp_view(results, "4_cts")
        cases = {"a database changed after the view": lambda: files["odb"].write_text("another layout\n"),
                 "parasitics of another stage": lambda: files["spef"].write_text("*D_NET other 2.0\n"),
                 "parasitics missing": lambda: files["spef"].unlink()}
        for name, spoil in cases.items():
            for key, path in files.items():
                path.write_text(f"{key} of the stage\n*D_NET net 1.0\n")
            stamp_view(results, "4_cts")
            spoil()
            try:
                stage_layout(results, "4_cts")
                print(f"self-test: {name}: accepted, NOT as expected")
            except CheckFailed as error:
                print(f"self-test: {name}: refused as expected: {error}")
                passed += 1
        try:
            stage_layout(results, "5_1_grt")
            print("self-test: a stage without a view: accepted, NOT as expected")
        except CheckFailed as error:
            print(f"self-test: a stage without a view: refused as expected: {error}")
            passed += 1
    print(f"{passed} passed, {4 - passed} failed")
    return passed == 4


def main():
    parser = argparse.ArgumentParser(description="Measure idle and partial standard-cell power against full load.")
    parser.add_argument("--build", help="build folder (default: OWN_CHECKS_DIR/power_ratio)")
    parser.add_argument("--self-test", action="store_true", help="judge the bad reports in tests/cases")
    parser.add_argument("--stage", help="measure this stage's power view (such as 4_cts) in place of the final layout")
    parser.add_argument("--stamp-view", metavar="STAGE", help="record the database that a stage's view was written from")
    arguments = parser.parse_args()
    build = Path(arguments.build or Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "power_ratio")
    try:
        if arguments.self_test:
            return 0 if self_test() and view_self_test() else 1
        if arguments.stamp_view:
            stamp_view(Path(os.environ.get("RESULTS_DIR", "build/pembina_tde")), arguments.stamp_view)
            return 0
        for tool in ("verilator", "yosys", "openroad"):
            if shutil.which(tool) is None:
                raise CheckFailed(f"{tool} is not on PATH")
        return 0 if check(build.resolve(), arguments.stage) else 1
    except (CheckFailed, OSError, subprocess.CalledProcessError) as error:
        print(f"check could not run: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
