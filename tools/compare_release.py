#!/usr/bin/env python3
"""Register by register comparison of two netlists."""

import json
import os
import re
import subprocess
import sys


# Name a compare point as the register, gate or macro pin that it belongs to
def point_name(point):
    match = re.fullmatch(r"([^$:]+)(\$[^:]*)?(:\w+)?", point)
    return (match.group(1), (match.group(3) or ":data")[1:]) if match else (point, "")


def completeness(report):
    """Every reason why the report does not decide every point."""
    problems = []
    comparison = report.get("comparison", {})
    for design in report.get("designs", []):
        points = design["compare_points"]
        if points["collected"] != comparison.get("compare_points_compared"):
            problems.append(f"{design['role']}: {points['collected']} points, "
                            f"{comparison.get('compare_points_compared')} compared")
        for key in ("one_sided", "open", "broken", "agreed_open"):
            if points.get(key):
                problems.append(f"{design['role']}: {points[key]} points {key.replace('_', ' ')}")
        for key, count in points.get("skipped", {}).items():
            if count:
                problems.append(f"{design['role']}: {count} points skipped as {key.replace('_', ' ')}")
        if design["free_variables"].get("one_sided"):
            problems.append(f"{design['role']}: {design['free_variables']['one_sided']} registers without partner")
    if comparison.get("differences_truncated"):
        problems.append("the list of differences is cut short")
    if len(comparison.get("differences", [])) != comparison.get("differences_found"):
        problems.append("the report lists fewer differences than it found")
    diagnosis = report.get("diagnosis") or {}
    if diagnosis.get("undecided") or diagnosis.get("open"):
        problems.append(f"{diagnosis.get('undecided')} points undecided")
    return problems


def main():
    folder = os.path.realpath(sys.argv[1])
    libraries = os.environ["LIB_FILES"].split()
    for name in ("golden.v", "candidate.v"):
        if not os.path.isfile(os.path.join(folder, "in", name)):
            print(f"compare: in/{name} is missing in {folder}")
            return 1

    # Job
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_release.yaml")) as handle:
        job = handle.read().format(top=os.environ["DESIGN_NAME"],
                                   libraries=", ".join(f"'{path}'" for path in libraries),
                                   budget=os.environ.get("COMPARE_BUDGET_S", "600"),
                                   threads=os.environ.get("COMPARE_THREADS", "8"))
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)
    for name in ("report.json", "points.json"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    # Exit 0 and 1 are answers, anything else leaves points undecided
    # eqcheck can end a run that finds differences with its list of them cut short and the other points
    # undecided, more often at fewer threads (seen at 1, 2 and 4 on the same job, never at 8 in twelve
    # runs). Such a run is made again, up to five times in all, and the last one counts. On a host loaded
    # with two whole sign-offs and the flows of three grades, three runs in a row were cut short.
    command = [os.environ.get("EQUIVALENCE", "eqcheck"), "--config", "job.yaml"]
    for attempt in range(1, 6):
        print("compare: " + " ".join(command) + (f", attempt {attempt}" if attempt > 1 else ""), flush=True)
        try:
            with open(os.path.join(folder, "compare.out"), "w") as output:
                code = subprocess.call(command, cwd=folder, stdin=subprocess.DEVNULL, stdout=output,
                                       stderr=subprocess.STDOUT)
        except OSError as error:
            print(f"compare: the checker did not start ({error})")
            return 1
        verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(code, "not checked")
        print(f"compare: {verdict} (exit {code}), log in {os.path.join(folder, 'compare.log')}", flush=True)
        try:
            with open(os.path.join(folder, "report.json")) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"compare: no report ({error})")
            return 1
        problems = [] if code in (0, 1) else [f"exit {code}: {report.get('why', '')}"]
        problems += completeness(report)
        if not (code == 1 and report["comparison"].get("differences_truncated")):
            break
        print(f"compare: the list of differences was cut short, {report['comparison'].get('differences_found')} found")

    # Differences, with registers paired by name alone
    differing = {}
    for difference in report["comparison"].get("differences", []):
        golden, pin = point_name(difference["golden"])
        candidate, _ = point_name(difference["candidate"])
        if golden != candidate:
            problems.append(f"{difference['golden']} was paired with {difference['candidate']}")
        differing.setdefault(golden, []).append(pin)
    if code == 1 and not differing:
        problems.append("not equivalent, but no point is named")
    for problem in problems:
        print(f"compare: undecided, {problem}")

    compared = report["comparison"].get("compare_points_compared", 0)
    results = {"status": "decided" if not problems else "undecided", "compared": compared,
               "differing": sorted(differing), "pins": differing, "problems": problems}
    with open(os.path.join(folder, "points.json"), "w") as handle:
        json.dump(results, handle, indent=1)
        handle.write("\n")
    print(f"compare: {compared} points compared, {len(differing)} registers, gates or pins differ", flush=True)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
