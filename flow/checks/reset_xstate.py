#!/usr/bin/env python3
# Control outputs after reset in four states

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# Final layout stage, 11_final once the metal fix has run
FINAL_STAGE = os.environ.get("FINAL_STAGE", "7_final")

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
HARNESS = ROOT / "tb" / "reset_xstate_tb.sv"
GATE_MODEL = ROOT / "tb" / "sg13g2_slgcp_1.v"
SIMULATOR = ROOT / "tools" / "sim_four_state.sh"
TOP = "reset_xstate_tb"
CONTROL_OUTPUTS = ("evt_ready", "alert_valid", "ring_out_valid")


class CheckFailed(Exception):
    pass


def sram_models():
    design = json.loads((ROOT / os.environ.get("DESIGN_FILE", "design.json")).read_text())
    folder = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{name}.v" for name in design["macros"]]


def rtl_files():
    design = json.loads((ROOT / os.environ.get("DESIGN_FILE", "design.json")).read_text())
    return ["-DFUNCTIONAL"], sram_models() + [GATE_MODEL] + [ROOT / path for path in design["files"]]


# Netlists take the kit's cell models without their timing
def netlist_files(netlist):
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    return ["-DFUNCTIONAL", "-nospecify"], [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"] + sram_models() \
        + [Path(netlist).resolve()]


def simulate(name, options, sources, build):
    sources = sources + [HARNESS]
    missing = [str(path) for path in sources if not Path(path).exists()]
    if missing:
        raise CheckFailed(f"missing {missing[0]}")
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    file_list.write_text("\n".join(options + [str(path) for path in sources]) + "\n")
    log = build / "sim.log"
    print(f"{name}: simulating in four states, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([str(SIMULATOR), str(build), TOP, str(file_list)], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    print(f"{name}: finished in {time.time() - start:.0f} s with exit {result.returncode}", flush=True)
    if result.returncode != 0 or "XSTATE DONE" not in text:
        raise CheckFailed(f"{name}: the simulation did not finish, see {log}")
    for line in text.splitlines():
        if line.startswith(("resets ", "UNKNOWN ")) or re.match(r"evt_ready \S+, alert_valid", line):
            print(f"  {line}")
    counts = {key: int(value) for key, value in re.findall(r"^RESULT (\S+) (\d+)$", text, re.M)}
    if counts.get("samples", 0) == 0 or any(output not in counts for output in CONTROL_OUTPUTS):
        raise CheckFailed(f"{name}: the simulation reported no samples, see {log}")
    return counts


def judge(name, counts, results):
    for output in CONTROL_OUTPUTS:
        ok = counts[output] == 0
        results.append(ok)
        print(f"check {name} {output}: unknown in {counts[output]} of {counts['samples']} samples: "
              f"{'pass' if ok else 'FAIL'}", flush=True)


def check(designs, build):
    results = []
    for name, (options, sources) in designs.items():
        try:
            judge(name, simulate(name, options, sources, build / name), results)
        except CheckFailed as error:
            print(f"check {name}: {error}: FAIL", flush=True)
            results.append(False)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return failed == 0


def default_netlist():
    results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    final = results / f"{FINAL_STAGE}.v"
    return final if final.exists() else results / "3_place.v"


def self_test(build):
    case = CASES / "xstate_alert_no_reset.sv"
    print(f"self-test: {case.name}, expecting alert_valid to stay unknown", flush=True)
    try:
        results = []
        judge(case.stem, simulate(case.stem, ["-DFUNCTIONAL"], [case], build / "self_test"), results)
        expected = results == [True, False, True]
    except CheckFailed as error:
        print(f"self-test: the case could not run: {error}")
        expected = False
    print(f"self-test: {case.name}: {'as expected' if expected else 'NOT as expected'}")
    print(f"{int(expected)} passed, {int(not expected)} failed")
    return expected


def main():
    parser = argparse.ArgumentParser(description="Look for unknown control outputs after both resets.")
    parser.add_argument("netlist", nargs="?", help="gate netlist (default: FINAL_STAGE.v, else 3_place.v)")
    parser.add_argument("--build", help="build folder (default: OWN_CHECKS_DIR/reset_xstate)")
    parser.add_argument("--self-test", action="store_true", help="run on the bad case in tests/cases")
    arguments = parser.parse_args()
    build = Path(arguments.build or Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "reset_xstate")
    try:
        if arguments.self_test:
            return 0 if self_test(build.resolve()) else 1
        netlist = Path(arguments.netlist) if arguments.netlist else default_netlist()
        designs = {"rtl": rtl_files(), netlist.stem: netlist_files(netlist)}
        return 0 if check(designs, build.resolve()) else 1
    except (CheckFailed, OSError, KeyError, ValueError) as error:
        print(f"check could not run: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
