#!/usr/bin/env python3
"""Continuous integration steps, in order, with their times."""

import subprocess
import sys
import time

# Each step is a make target of a speed grade; a step after a failed one it needs is not run and
# counts as failed.
GRADE_STEPS = [
    ("sign-off lock, design, bench, mutants and coverage", "ci-signoff", None),
    ("synthesis to placement", "place", None),
    ("placement checks", "place-checks", "place"),
    ("equivalence of the placed netlist with the RTL", "equiv", "place"),
    ("floorplan and scan targets", "floorplan-check", "place"),
    ("routing and the change of release 1.3", "change-final", "place"),
    ("equivalence of the changed netlist with the patched RTL", "eco-equiv", "change-final"),
    ("early sign-off on the changed DEF", "early", "change-final"),
    ("metal fix of release 1.4 and its changed layers", "layer-changes", "change-final"),
]
STEPS = [
    ("reference model checks", "model-check", None, None),
    ("proof of the sweep slot mutant", "proof-sweep-slot", None, None),
    ("patched copies of the RTL and constraints", "eco-sources-check", None, None),
    ("comparison of release 1.3 with release 1.2", "compare-release-1-2", None, None),
    ("reset race bench on release 1.4", "bench-ring-reset", None, None),
    ("reset race bench seen to fail on release 1.2", "bench-ring-reset-fail", None, None),
    ("reset race bench seen to refuse on release 1.3", "bench-ring-reset-served-fail", None, None),
    ("proof of the ring crossing", "proof-ring-crossing", None, None),
    ("ring crossing proof seen to fail", "proof-ring-crossing-fail", None, None),
]
STEPS += [(f"{title}, {grade} MHz", target, needs, grade) for grade in ("120", "150")
          for title, target, needs in GRADE_STEPS]


def main():
    results = {}
    rows = []
    started = time.time()
    for title, target, needs, grade in STEPS:
        command = ["make", "--no-print-directory", target] + ([f"GRADE={grade}"] if grade else [])
        print(f"\n=== {title} ({' '.join(command)})", flush=True)
        if needs and results.get((needs, grade)) != "pass":
            results[(target, grade)] = "not run"
            rows.append((title, "not run", 0.0))
            print(f"=== {title}: not run, because make {needs} failed", flush=True)
            continue
        begin = time.time()
        code = subprocess.call(command, stdin=subprocess.DEVNULL)
        minutes = (time.time() - begin) / 60
        results[(target, grade)] = "pass" if code == 0 else "fail"
        rows.append((title, results[(target, grade)], minutes))
        print(f"=== {title}: {results[(target, grade)]} in {minutes:.1f} min", flush=True)

    # Summary
    print(f"\n{'step':<58} {'result':<9} minutes")
    for title, result, minutes in rows:
        print(f"{title:<58} {result:<9} {minutes:7.1f}")
    print(f"total {(time.time() - started) / 60:.1f} min")
    passed = sum(result == "pass" for _, result, _ in rows)
    failed = len(rows) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
