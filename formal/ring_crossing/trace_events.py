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

# Packet and answer signals, present where the harness checks the service of packets
PACKET_SIGNALS = {
    "ring_in_valid": "ring_in_valid",
    "run_bytes": "run_bytes",
    "decide": "u_ring_node.decide",
    "issue": "u_ring_node.issue",
    "answer_byte": "answer_byte",
    "out_count": "u_ring_node.out_count",
    "read_ok": "u_ring_node.read_ok",
    "refused": "u_ring_node.refused",
}

# Lost run signal, present where the harness checks a run under way at a ring reset release
TAIL_SIGNALS = {
    "tail_byte": "tail_byte",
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


def events(steps, packets):
    """List the resets, packets and crossing events of the trace in order."""
    found = []
    core_edges = 0
    ring_edges = 0
    names = dict(SIGNALS, **PACKET_SIGNALS, **TAIL_SIGNALS)
    for number, values in enumerate(steps):
        def value(key):
            return values.get(names[key])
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
        if value("ring_tick") and {"ring_in_valid", "run_bytes"} <= packets:
            if value("ring_in_valid") and value("run_bytes") == 0:
                found.append((number, "packet", where, "a packet starts"))
            if not value("ring_in_valid") and value("run_bytes"):
                kind = "whole" if value("run_bytes") == 12 else "cut"
                found.append((number, f"end_{kind}", where, f"the packet ends after {value('run_bytes')} bytes ({kind})"))
        if "tail_byte" in packets and value("tail_byte"):
            found.append((number, "tail", where, "ring node takes a byte of a run under way at the release"))
        if value("ring_tick") and {"decide", "issue"} <= packets:
            if value("decide") and not value("issue"):
                found.append((number, "refused", where, "ring node decides on a packet and refuses it"))
        if value("ring_tick") and {"answer_byte", "out_count", "read_ok", "refused"} <= packets:
            if value("answer_byte") and value("out_count") == 11:
                found.append((number, "status", where, f"status byte leaves: done {value('read_ok')}, "
                                                       f"refused {value('refused')}"))
    return found


def refused_after_cut(found):
    """Find a cut packet, then a whole packet for the node at the minimum gap that is not served."""
    last_end = None
    for index, (number, kind, _, _) in enumerate(found):
        if kind in ("end_cut", "end_whole"):
            last_end = kind
        elif kind == "packet" and last_end == "end_cut":
            for later, later_kind, _, text in found[index + 1:]:
                if later_kind in ("refused", "status") and ("refused 1" in text or "done 0" in text
                                                            or later_kind == "refused"):
                    return number, later
                if later_kind == "packet":
                    break
    return None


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
    parser.add_argument("--unanswered", action="store_true",
                        help="fail unless the last request is performed and never seen completed")
    parser.add_argument("--refused-after-cut", action="store_true",
                        help="fail unless a packet after a cut packet is refused or not done")
    parser.add_argument("--under-way-at-release", action="store_true",
                        help="fail unless the node takes a byte of a run under way at a ring reset release")
    arguments = parser.parse_args()

    # Read the trace up to the failing step, since the step after it is unconstrained
    failure = re.search(r"failed assertion (\S+) .* step (\d+)", (arguments.job / "logfile.txt").read_text())
    if failure is None:
        print(f"trace: no failed assertion in {arguments.job / 'logfile.txt'}")
        return 1
    vcd = arguments.job / "engine_0" / "trace.vcd"
    steps = read_steps(vcd)[:int(failure.group(2)) + 1]
    print(f"trace: {failure.group(1)} fails at step {failure.group(2)} of {vcd}")
    wanted = list(SIGNALS.values()) + (list(PACKET_SIGNALS.values()) if arguments.refused_after_cut else [])
    wanted += list(TAIL_SIGNALS.values()) if arguments.under_way_at_release else []
    missing = [name for name in wanted if name not in steps[0]]
    if missing:
        print(f"trace: signals missing: {' '.join(missing)}")
        return 1
    packets = {key for key, name in dict(PACKET_SIGNALS, **TAIL_SIGNALS).items() if name in steps[0]}
    found = events(steps, packets)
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
    if arguments.unanswered:
        kinds = [(number, kind) for number, kind, _, _ in found if kind in ("request", "performed", "completed")]
        last = max((index for index, (_, kind) in enumerate(kinds) if kind == "request"), default=None)
        after = [kind for _, kind in kinds[last + 1:]] if last is not None else []
        if last is None or "performed" not in after or "completed" in after:
            print("trace: no request that the core performed and the ring node never saw completed")
            return 1
        print(f"trace: the request of step {kinds[last][0]} was performed and never seen completed, "
              f"{len(steps) - 1 - kinds[last][0]} steps to the end of the trace")
    if arguments.refused_after_cut:
        case = refused_after_cut(found)
        if case is None:
            print("trace: no packet after a cut packet is refused or left without done")
            return 1
        print(f"trace: the packet that starts at step {case[0]}, after a cut packet and the minimum gap, "
              f"is not served (step {case[1]})")
    if arguments.under_way_at_release:
        tail = [number for number, kind, _, _ in found if kind == "tail"]
        if not tail:
            print("trace: no byte of a run under way at a ring reset release")
            return 1
        print(f"trace: from step {tail[0]} the node takes bytes of a run under way at the release "
              f"({len(tail)} before the failure)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
