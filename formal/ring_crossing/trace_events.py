#!/usr/bin/env python3
"""Ring crossing trace events"""

import argparse
import pathlib
import re
import sys

TOP = "ring_crossing_harness"
SIGNALS = {
    "rst_n": "rst_n",
    "ring_rst_n": "ring_rst_n",
    "ring_request": "ring_request",
    "ring_completed": "ring_completed",
    "core_performed": "core_performed",
    "clk_tick": "clk_tick",
    "ring_tick": "ring_tick",
}


def read_steps(path):
    """Return the values of the watched signals at every step of the trace."""
    codes = {}
    scopes = []
    values = {}
    steps = {}
    step = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes[1:] + [words[4]])
                if scopes[:1] == [TOP] or words[4] == "smt_step":
                    codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if step is not None:
                    steps[step] = dict(values)
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    values[name] = int(words[0][1:], 2) if set(words[0][1:]) <= {"0", "1"} else None
                    if name == "smt_step":
                        step = values[name]
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = int(words[0][0]) if words[0][0] in "01" else None
    if step is not None:
        steps[step] = dict(values)
    return [steps[k] for k in sorted(steps)]


def events(steps):
    """List the resets and crossing events of the trace in order."""
    found = []
    core_edges = 0
    ring_edges = 0
    for number, values in enumerate(steps):
        def value(key):
            return values.get(SIGNALS[key])
        core_edges += value("clk_tick") or 0
        ring_edges += value("ring_tick") or 0
        where = f"core edge {core_edges:3d}, ring edge {ring_edges:3d}"
        if number > 0:
            for pin in ("rst_n", "ring_rst_n"):
                before = steps[number - 1].get(SIGNALS[pin])
                if before == 1 and value(pin) == 0:
                    found.append((number, f"{pin}_fall", where, f"{pin} falls"))
                elif before == 0 and value(pin) == 1:
                    found.append((number, f"{pin}_rise", where, f"{pin} rises"))
        if value("ring_request"):
            found.append((number, "request", where, "ring node issues a request"))
        if value("core_performed"):
            found.append((number, "performed", where, "core performs an access"))
        if value("ring_completed"):
            found.append((number, "completed", where, "ring node sees the access completed"))
    return found


def repeat_after_ring_reset(found):
    """Find a completed access, a ring reset after it and a second access of the same request."""
    last_request = None
    performed_since = 0
    completed = None
    reset = None
    for number, kind, _, _ in found:
        if kind == "request":
            last_request, performed_since, completed, reset = number, 0, None, None
        elif kind == "performed":
            performed_since += 1
            if performed_since == 2 and completed is not None and reset is not None:
                return last_request, completed, reset, number
        elif kind == "completed" and performed_since == 1:
            completed = number
        elif kind == "ring_rst_n_fall" and completed is not None:
            reset = number
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("job", type=pathlib.Path, help="folder of the failed proof job")
    parser.add_argument("--repeat-after-ring-reset", action="store_true",
                        help="fail unless the trace repeats a completed access after a ring reset")
    arguments = parser.parse_args()

    # Read the trace up to the failing step, since the step after it is unconstrained
    failure = re.search(r"failed assertion (\S+) .* step (\d+)", (arguments.job / "logfile.txt").read_text())
    if failure is None:
        print(f"trace: no failed assertion in {arguments.job / 'logfile.txt'}")
        return 1
    vcd = arguments.job / "engine_0" / "trace.vcd"
    steps = read_steps(vcd)[:int(failure.group(2)) + 1]
    print(f"trace: {failure.group(1)} fails at step {failure.group(2)} of {vcd}")
    missing = [name for name in SIGNALS.values() if name not in steps[0]]
    if missing:
        print(f"trace: signals missing: {' '.join(missing)}")
        return 1
    found = events(steps)
    for number, _, where, text in found:
        print(f"  step {number:4d} ({where})  {text}")

    if arguments.repeat_after_ring_reset:
        case = repeat_after_ring_reset(found)
        if case is None:
            print("trace: no access repeated after a ring reset")
            return 1
        request, completed, reset, second = case
        print(f"trace: request of step {request} completed at step {completed}, ring_rst_n fell at "
              f"step {reset}, and the core performed it again at step {second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
