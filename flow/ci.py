#!/usr/bin/env python3
"""Continuous integration steps, in lanes that run side by side, with their times."""

import os
import subprocess
import sys
import threading
import time

# Each lane runs its steps in order, and the lanes run at once. Steps that write the same build folder
# share a lane. A step waits for the step it needs, also one in another lane, and is not run and counts
# as failed when that one did not pass.
CHECK_STEPS = [
    ("reference model checks", "model-check", None),
    ("scan capture check seen to fail on its case", "scan-capture-self-test", None),
    ("proof of the sweep slot mutant", "proof-sweep-slot", None),
    ("patched copies of the RTL and constraints", "eco-sources-check", None),
    ("reset race bench on the released RTL", "bench-ring-reset", None),
    ("reset race bench seen to fail on release 1.2", "bench-ring-reset-fail", None),
    ("reset race bench seen to refuse a read on release 1.3", "bench-ring-reset-served-fail", None),
    ("ring release bench on the released RTL", "bench-ring-release", None),
    ("ring release bench seen to fail on release 1.4 and 1.6", "bench-ring-release-fail", None),
]
PROOF_STEPS = [
    ("proof of the ring crossing", "proof-ring-crossing", None),
    ("ring crossing proof seen to fail", "proof-ring-crossing-fail", None),
]
GRADE_STEPS = [
    ("sign-off lock, design, bench, mutants and coverage", "ci-signoff", None),
    ("synthesis to placement", "place", None),
    ("placement checks", "place-checks", "place"),
    ("equivalence of the placed netlist with the RTL", "equiv", "place"),
    ("floorplan and scan targets", "floorplan-check", "place"),
    ("routing and the change of release 1.3", "change-final", "place"),
    ("equivalence of the changed netlist with the release 1.3 RTL", "eco-equiv", "change-final"),
    ("metal-only change of release 1.4", "metal-fix-final", "change-final"),
    ("layers changed by the metal-only change", "layer-changes", "metal-fix-final"),
    ("masks changed by the metal-only change", "mask-changes", "metal-fix-final"),
    ("equivalence of the release 1.4 netlist with its RTL", "metal-fix-equiv", "metal-fix-final"),
    ("ring release fix", "ring-release-final", "metal-fix-final"),
    ("equivalence of the fixed netlist with its RTL", "ring-release-equiv", "ring-release-final"),
    ("capture constraints on the final layout", "capture-checks", "ring-release-final"),
    ("early sign-off on the final DEF", "early", "ring-release-final"),
]
SPLIT_STEPS = [
    ("sign-off lock, design, bench, mutants and coverage", "ci-signoff", None),
    ("synthesis to placement", "place", None),
    ("placement checks", "place-checks", "place"),
    ("equivalence of the placed netlist with the RTL", "equiv", "place"),
    ("floorplan and scan targets", "floorplan-check", "place"),
    ("early sign-off on the placed DEF", "early-placed", "place"),
    ("tree stage seen to stop on a short SRAM read", "cts-read-check-fail", "place"),
    ("tree stage seen to stop on a short read behind a late capture", "cts-read-final-fail", "place"),
    ("tree stage seen to stop on a planted root shift", "cts-root-shift-fail", "place"),
    ("comparison of the RTL with release 1.4's, banks as black boxes", "compare-split-rtl", None),
    ("routing and the ring release fix", "ring-release-final", "place"),
    ("equivalence of the fixed netlist with its RTL", "ring-release-equiv", "ring-release-final"),
]
SPLIT_CHECK_STEPS = [
    ("proof of the split bank wrapper", "proof-split-wrapper", None),
    ("split bank wrapper proof seen to fail", "proof-split-wrapper-fail", None),
    ("proof of the memory model against the kit's models", "proof-split-model", None),
    ("memory model proof seen to fail", "proof-split-model-fail", None),
    ("proof of the register-group gates", "proof-split-gates", None),
    ("register-group gate proof seen to fail", "proof-split-gates-fail", None),
    ("register-group gate checks seen to fail in the testbench", "bench-split-gates-fail", None),
    ("read gate check seen to fail in the testbench", "bench-split-read-gate-fail", None),
    ("reset race bench", "bench-ring-reset-split", None),
    ("bank slice capture checks seen to fail", "bench-split-capture-fault", None),
    ("outputs of both RTLs on the testbench workloads", "compare-split-outputs", None),
    ("power breakdown, stage views and abstract checks seen to fail", "power-checks-self-test", None),
]
# The capture check reads the final netlist that the grade's own lane builds.
CAPTURE_STEPS = [
    ("scan capture check of the final netlist", "scan-capture", "ring-release-final"),
    ("scan capture check seen to fail on planted faults", "scan-capture-fail", "ring-release-final"),
]
COMPARE_STEPS = [
    ("comparison of release 1.3 with release 1.2", "compare-release-1-2", "change-final"),
    ("comparison of release 1.4 with release 1.3", "compare-release-1-3", "change-final"),
]
LANES = [
    [(title, target, needs, None) for title, target, needs in CHECK_STEPS],
    [(title, target, needs, None) for title, target, needs in PROOF_STEPS],
    [(f"{title}, 120 MHz", target, needs, "120") for title, target, needs in GRADE_STEPS + COMPARE_STEPS],
    [(f"{title}, 150 MHz", target, needs, "150") for title, target, needs in GRADE_STEPS],
    [(f"{title}, 150 MHz", target, needs, "150") for title, target, needs in CAPTURE_STEPS],
    [(f"{title}, split-bank derivative", target, needs, "150split") for title, target, needs in SPLIT_STEPS],
    [(f"{title}, split-bank derivative", target, needs, "150split") for title, target, needs in SPLIT_CHECK_STEPS],
]
LOG_DIR = "build/ci"

# Variables that the Makefile sets from the grade only where the environment has none
# make ci exports them for its own grade, and steps of two grades then shared one folder of own checks.
GRADE_DEFAULTS = ["OWN_CHECKS_DIR"]


def run_lane(steps, results, rows, lock):
    for title, target, needs, grade in steps:
        command = ["make", "--no-print-directory", target] + ([f"GRADE={grade}"] if grade else [])
        name = target + (f"_{grade}" if grade else "")
        log = os.path.join(LOG_DIR, f"{name}.log")
        if needs:
            with lock:
                lock.wait_for(lambda: (needs, grade) in results)
        if needs and results.get((needs, grade)) != "pass":
            with lock:
                results[(target, grade)] = "not run"
                rows.append((title, "not run", 0.0, log))
                print(f"=== {title}: not run, because make {needs} did not pass", flush=True)
                lock.notify_all()
            continue
        with lock:
            print(f"=== {title} ({' '.join(command)}), log in {log}", flush=True)
        begin = time.time()
        environment = {key: value for key, value in os.environ.items() if key not in GRADE_DEFAULTS}
        with open(log, "w") as handle:
            code = subprocess.call(command, stdin=subprocess.DEVNULL, stdout=handle, stderr=subprocess.STDOUT,
                                   env=environment)
        minutes = (time.time() - begin) / 60
        with lock:
            results[(target, grade)] = "pass" if code == 0 else "fail"
            rows.append((title, results[(target, grade)], minutes, log))
            print(f"=== {title}: {results[(target, grade)]} in {minutes:.1f} min", flush=True)
            lock.notify_all()


def main():
    os.makedirs(LOG_DIR, exist_ok=True)
    results = {}
    rows = []
    lock = threading.Condition()
    started = time.time()
    lanes = [threading.Thread(target=run_lane, args=(steps, results, rows, lock)) for steps in LANES]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()

    # Show the end of each failed step's log
    for title, result, _, log in rows:
        if result == "fail":
            print(f"\n=== last lines of {title} ({log})")
            with open(log, errors="replace") as handle:
                print("".join(handle.readlines()[-40:]), end="")

    # Summary
    print(f"\n{'step':<66} {'result':<9} minutes")
    for title, result, minutes, _ in rows:
        print(f"{title:<66} {result:<9} {minutes:7.1f}")
    print(f"total {(time.time() - started) / 60:.1f} min")
    passed = sum(result == "pass" for _, result, _, _ in rows)
    failed = len(rows) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
