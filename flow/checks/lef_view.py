#!/usr/bin/env python3
# Abstract view as the chip reads it

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
DESIGN = os.environ.get("DESIGN_NAME", "pembina_tde")
BITS = 136
TOLERANCE_UM = 0.001

# Pin edges of the floorplan, as patterns with the number of pins that each edge holds
EDGES = {
    "west": ([r"mmw_in\[\d+\]", r"evt_valid", r"evt_ready", r"evt_mark", r"evt_data\[\d+\]"], 171),
    "east": ([r"mmw_out\[\d+\]", r"alert_valid", r"alert_ready", r"alert_data\[\d+\]"], 202),
    "north": ([r"ring_in_valid", r"ring_in_data\[\d+\]", r"ring_out_valid", r"ring_out_data\[\d+\]",
               r"ring_clk", r"ring_rst_n"], 20),
    "south": ([r"clk", r"rst_n", r"scan_en", r"scan_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"], 20),
}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
BUS_LAYER = "Metal3"
SUPPLY_LAYER = "TopMetal1"
FORBIDDEN = {"TopMetal2", "TopVia2"}


class CheckFailed(Exception):
    pass


# Read the macro's size, pins and obstructions
def read_lef(path):
    if not Path(path).exists():
        raise CheckFailed(f"missing LEF {path}")
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN" and pin is None and section is None:
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "PORT":
            section = "port"
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs"):
            if layer is None:
                raise CheckFailed(f"{path}:{number}: RECT before any LAYER")
            box = tuple(float(value) for value in words[1:5])
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                obstructions.append((layer, box))
        elif keyword in ("POLYGON", "VIA") and section in ("port", "obs"):
            raise CheckFailed(f"{path}:{number}: {keyword} shapes are not read by this check")
        elif keyword == "USE" and pin is not None and section is None:
            pin["use"] = words[1]
        elif keyword == "DIRECTION" and pin is not None and section is None:
            pin["direction"] = words[1]
        elif keyword == "END":
            if section is not None and len(words) == 1:
                section = None
                layer = None
            elif pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif len(words) > 1 and words[1] == macro:
                break
    if macro is None or size is None:
        raise CheckFailed(f"{path} has no MACRO with a SIZE")
    if macro != DESIGN:
        raise CheckFailed(f"{path} holds MACRO {macro}, not {DESIGN}")
    if origin != (0.0, 0.0):
        raise CheckFailed(f"{path} has ORIGIN {origin}, not 0 0")
    return size, pins, obstructions


# Read the committed bus pin order, skipping its generator line
def read_table(path):
    if not Path(path).exists():
        raise CheckFailed(f"missing bus pin order table {path}")
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if [int(row["bit"]) for row in rows] != list(range(BITS)):
        raise CheckFailed(f"{path} does not list bits 0 to {BITS - 1} in order")
    return {int(row["bit"]): (float(row["west_y_um"]), float(row["east_y_um"]), row["layer"]) for row in rows}


def edges_of(box, size):
    found = []
    if abs(box[0]) < TOLERANCE_UM:
        found.append("west")
    if abs(box[2] - size[0]) < TOLERANCE_UM:
        found.append("east")
    if abs(box[1]) < TOLERANCE_UM:
        found.append("south")
    if abs(box[3] - size[1]) < TOLERANCE_UM:
        found.append("north")
    return found


def expected_edge(name):
    for edge, (patterns, _) in EDGES.items():
        if any(re.fullmatch(pattern, name) for pattern in patterns):
            return edge
    return None


def centre_y(pin):
    boxes = [box for _, box in pin["shapes"]]
    return (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0


# Compare outline, pins and layers with another grade's abstract
def compare_reference(lef, reference):
    size, pins, obstructions = read_lef(lef)
    reference_size, reference_pins, reference_obstructions = read_lef(reference)
    problems = []
    if size != reference_size:
        problems.append(f"outline {size[0]} x {size[1]} um, the reference has {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(reference_pins) - set(pins)):
        problems.append(f"{name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        problems.append(f"{name} is not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        pin, other = pins[name], reference_pins[name]
        if (pin["use"], pin["direction"]) != (other["use"], other["direction"]):
            problems.append(f"{name} is {pin['use']} {pin['direction']}, the reference has {other['use']} "
                            f"{other['direction']}")
        if sorted(pin["shapes"]) != sorted(other["shapes"]):
            problems.append(f"{name} has other shapes than the reference")
    layers = sorted({layer for layer, _ in obstructions})
    reference_layers = sorted({layer for layer, _ in reference_obstructions})
    if layers != reference_layers:
        problems.append(f"obstructions on {' '.join(layers)}, the reference has {' '.join(reference_layers)}")
    figure = f"{len(pins)} pins against {Path(reference).name}"
    return problems, figure


# Compare an abstract with a reference line for line
# Comment lines are left out. The pins' antenna statements give the wire and
# gate area behind each pin, which follow the routing inside, so they are
# counted and named apart. Every other line must be equal byte for byte.
def compare_exact(lef, reference):
    # Split a file into its lines without antenna statements, and each pin's antenna statements
    def statements(path):
        lines, antenna, pin = [], {}, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if line.lstrip().startswith("#"):
                continue
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            if words and words[0].startswith("ANTENNA"):
                antenna.setdefault(pin, []).append(line)
            else:
                lines.append(line)
        return lines, antenna

    ours, our_antenna = statements(lef)
    theirs, their_antenna = statements(reference)
    problems = []
    for index, (one, two) in enumerate(zip(ours, theirs)):
        if one != two:
            problems.append(f"statement {index + 1} is '{one.strip()}', the reference has '{two.strip()}'")
    if len(ours) != len(theirs):
        problems.append(f"{len(ours)} statements besides antenna figures, the reference has {len(theirs)}")
    changed = sorted(pin for pin in set(our_antenna) | set(their_antenna)
                     if our_antenna.get(pin) != their_antenna.get(pin))
    figure = (f"{len(ours)} statements equal to {Path(reference).name} byte for byte, antenna figures of "
              f"{len(changed)} pins changed")
    return problems, figure


# Find a signal pin's edge, its place along that edge and its layers
def pin_place(pin, size):
    edges = {edge for _, box in pin["shapes"] for edge in edges_of(box, size) or ["none"]}
    edge = edges.pop() if len(edges) == 1 else None
    boxes = [box for _, box in pin["shapes"]]
    if edge in ("west", "east"):
        along = centre_y(pin)
    else:
        along = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0
    return edge, along, sorted({layer for layer, _ in pin["shapes"]})


# Compare pins, edges, order along each edge and layers with an abstract of another outline
def compare_same_pins(lef, reference):
    size, pins, _ = read_lef(lef)
    reference_size, reference_pins, _ = read_lef(reference)
    problems = []
    for name in sorted(set(reference_pins) - set(pins)):
        problems.append(f"{name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        problems.append(f"{name} is not in the reference")
    common = sorted(name for name in set(pins) & set(reference_pins)
                    if reference_pins[name]["use"] not in ("POWER", "GROUND"))
    orders = {}
    for label, outline, table in (("ours", size, pins), ("theirs", reference_size, reference_pins)):
        places = {}
        for name in common:
            if not table[name]["shapes"]:
                problems.append(f"{name} has no shape in {'the abstract' if label == 'ours' else 'the reference'}")
                continue
            places[name] = pin_place(table[name], outline)
        orders[label] = places
    edges = {}
    for name in common:
        if name not in orders["ours"] or name not in orders["theirs"]:
            continue
        pin, other = pins[name], reference_pins[name]
        (edge, _, layers), (other_edge, _, other_layers) = orders["ours"][name], orders["theirs"][name]
        if (pin["use"], pin["direction"]) != (other["use"], other["direction"]):
            problems.append(f"{name} is {pin['use']} {pin['direction']}, the reference has {other['use']} "
                            f"{other['direction']}")
        if edge is None or edge != other_edge:
            problems.append(f"{name} is on the {edge or 'no single'} edge, the reference has the {other_edge} edge")
        elif layers != other_layers:
            problems.append(f"{name} is on {' '.join(layers)}, the reference has {' '.join(other_layers)}")
        else:
            edges.setdefault(edge, []).append(name)
    for edge, names in sorted(edges.items()):
        ours = sorted(names, key=lambda name: (orders["ours"][name][1], name))
        theirs = sorted(names, key=lambda name: (orders["theirs"][name][1], name))
        if ours != theirs:
            index = next(index for index, (one, two) in enumerate(zip(ours, theirs)) if one != two)
            problems.append(f"{edge} edge: pin {index} along it is {ours[index]}, the reference has {theirs[index]}")
    figure = (f"{len(common)} signal pins on {len(edges)} edges, outline {size[0]} x {size[1]} um against "
              f"{reference_size[0]} x {reference_size[1]} um of {Path(reference).name}")
    return problems, figure


def check(lef, table_path, report, references=(), same_pins=(), exact=()):
    print(f"reading {lef}", flush=True)
    size, pins, obstructions = read_lef(lef)
    print(f"macro {DESIGN}: {size[0]} x {size[1]} um, {len(pins)} pins, {len(obstructions)} obstruction shapes",
          flush=True)
    print(f"reading {table_path}", flush=True)
    table = read_table(table_path)
    results = []

    # Place every signal pin on its edge
    problems = []
    counts = {edge: 0 for edge in EDGES}
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signals.items()):
        wanted = expected_edge(name)
        if wanted is None:
            problems.append(f"{name} is in no edge of the pin table")
            continue
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
            continue
        for layer, box in pin["shapes"]:
            touched = edges_of(box, size)
            if touched != [wanted]:
                problems.append(f"{name} touches {' and '.join(touched) or 'no edge'}, not the {wanted} edge")
                break
        else:
            counts[wanted] += 1
    for edge, (_, number) in EDGES.items():
        if counts[edge] != number:
            problems.append(f"{counts[edge]} pins on the {edge} edge, the pin table gives {number}")
    results.append(("pin edges", problems, ", ".join(f"{edge} {count}" for edge, count in counts.items())))

    # Keep signal pins on the signal layers
    problems = [f"{name} has a shape on {layer}" for name, pin in sorted(signals.items())
                for layer, _ in pin["shapes"] if layer not in SIGNAL_LAYERS]
    results.append(("signal layers", problems, f"{len(signals)} signal pins on Metal1 to Metal5"))

    # Line up the bus bits with each other and with the committed order
    problems = []
    rows = []
    for bit in range(BITS):
        west = signals.get(f"mmw_in[{bit}]")
        east = signals.get(f"mmw_out[{bit}]")
        if west is None or east is None or not west["shapes"] or not east["shapes"]:
            problems.append(f"bit {bit} has no pin on {'the west' if west is None else 'the east'} edge")
            continue
        west_y, east_y = centre_y(west), centre_y(east)
        table_west, table_east, table_layer = table[bit]
        layers = {layer for layer, _ in west["shapes"] + east["shapes"]}
        if abs(west_y - east_y) > TOLERANCE_UM:
            problems.append(f"bit {bit} at y {west_y:.3f} west and {east_y:.3f} east")
        if abs(west_y - table_west) > TOLERANCE_UM or abs(east_y - table_east) > TOLERANCE_UM:
            problems.append(f"bit {bit} at y {west_y:.3f} and {east_y:.3f}, the table gives {table_west:.3f} "
                            f"and {table_east:.3f}")
        if layers != {BUS_LAYER} or table_layer != BUS_LAYER:
            problems.append(f"bit {bit} on {' '.join(sorted(layers))}, not {BUS_LAYER}")
        rows.append((bit, west_y, east_y))
    order = [bit for bit, _, _ in sorted(rows, key=lambda row: row[1])]
    if len(rows) == BITS and order != list(range(BITS)):
        problems.append("the bits do not rise from south to north in the order of the table")
    span = f"bit 0 at y {rows[0][1]:.3f}, bit {BITS - 1} at y {rows[-1][1]:.3f}" if len(rows) == BITS else "incomplete"
    results.append(("bus pin order", problems, span))

    # Keep the supplies on TopMetal1
    problems = []
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in ("VDD", "VSS"):
        if name not in supplies:
            problems.append(f"no supply pin {name}")
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{name} has shapes on {' '.join(sorted(layers)) or 'no layer'}")
    strap_count = sum(len(pin["shapes"]) for pin in supplies.values())
    results.append(("supply layer", problems, f"{' '.join(sorted(supplies))} with {strap_count} shapes"))

    # Leave TopMetal2 to the chip
    problems = [f"{name} has a shape on {layer}" for name, pin in sorted(pins.items())
                for layer, _ in pin["shapes"] if layer in FORBIDDEN]
    problems += [f"obstruction on {layer}" for layer, _ in obstructions if layer in FORBIDDEN]
    statements = "\n".join(line.split("#", 1)[0] for line in Path(lef).read_text().splitlines())
    for layer in sorted(FORBIDDEN):
        mentions = len(re.findall(rf"\b{layer}\b", statements))
        if mentions:
            problems.append(f"{layer} is named {mentions} times")
    blocked = sorted({layer for layer, _ in obstructions})
    results.append(("TopMetal2", problems, f"obstructions on {' '.join(blocked)}"))

    # Match the other grade's abstract and the last release's
    for reference in references:
        print(f"reading {reference}", flush=True)
        problems, figure = compare_reference(lef, reference)
        results.append((f"same as {reference}", problems, figure))

    # Keep the pins of an abstract of another outline on the same edges, in the same order and layers
    for reference in same_pins:
        print(f"reading {reference}", flush=True)
        problems, figure = compare_same_pins(lef, reference)
        results.append((f"same pins as {reference}", problems, figure))

    # Keep the abstract of the last release byte for byte, antenna figures aside
    for reference in exact:
        print(f"reading {reference}", flush=True)
        problems, figure = compare_exact(lef, reference)
        results.append((f"byte for byte as {reference}", problems, figure))

    # Report
    report.parent.mkdir(parents=True, exist_ok=True)
    failed = 0
    with open(report, "w") as handle:
        handle.write(f"abstract {lef}\nbus pin order {table_path}\nmacro {DESIGN} {size[0]} x {size[1]} um\n\n")
        for name, problems, figure in results:
            verdict = "FAIL" if problems else "pass"
            failed += bool(problems)
            line = f"check {name}: {figure}: {verdict}"
            print(line, flush=True)
            handle.write(line + "\n")
            for problem in problems[:10]:
                print(f"  {problem}", flush=True)
                handle.write(f"  {problem}\n")
            if len(problems) > 10:
                print(f"  and {len(problems) - 10} more", flush=True)
                handle.write(f"  and {len(problems) - 10} more\n")
        handle.write(f"\n{len(results) - failed} passed, {failed} failed\n")
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    print(f"wrote {report}", flush=True)
    return [name for name, problems, _ in results if problems]


# List the checks that fail, or one entry when the abstract can't be checked
def failed_checks(lef, table, report, references=(), same_pins=(), exact=()):
    try:
        return check(lef, table, report, references, same_pins, exact)
    except (CheckFailed, OSError, ValueError, KeyError, IndexError) as error:
        print(f"abstract could not be checked: {error}: FAIL", flush=True)
        return ["could not run"]


def check_safely(lef, table, report, references=(), same_pins=(), exact=()):
    return not failed_checks(lef, table, report, references, same_pins, exact)


# Shift one pin's shapes up by the given distance
def move_pin(text, name, distance):
    lines = text.splitlines()
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif words[:2] == ["END", name]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT {x1} {y1 + distance:.3f} {x2} {y2 + distance:.3f} ;"
    return "\n".join(lines) + "\n"


def self_test(table, build):
    with tempfile.TemporaryDirectory() as folder:
        print("self-test: making the bad abstracts", flush=True)
        subprocess.run([sys.executable, str(CASES / "view_cases.py"), "lef", folder], check=True)
        cases = [(ROOT / "views" / f"{DESIGN}.lef", True)]
        cases += [(path, False) for path in sorted(Path(folder).glob("*.lef"))]
        cases.append((Path(folder) / "missing.lef", False))
        failures = 0
        for path, expected in cases:
            print(f"self-test: {path.name}, expecting {'pass' if expected else 'fail'}", flush=True)
            passed = check_safely(path, table, build / "self_test.txt")
            matched = passed == expected
            failures += not matched
            print(f"self-test: {path.name}: {'as expected' if matched else 'NOT as expected'}", flush=True)

        # Compare a good abstract with itself and with a copy whose evt_mark pin moved by one track
        good = ROOT / "views" / f"{DESIGN}.lef"
        moved = Path(folder) / "pin_moved.lef"
        moved.write_text(move_pin(good.read_text(), "evt_mark", 0.42))
        for path, expected in ((good, True), (moved, False)):
            print(f"self-test: {path.name} against {good.name}, expecting {'pass' if expected else 'fail'}",
                  flush=True)
            passed = check_safely(path, table, build / "self_test.txt", [good])
            matched = passed == expected
            failures += not matched
            cases.append((path, expected))
            print(f"self-test: {path.name} against {good.name}: {'as expected' if matched else 'NOT as expected'}",
                  flush=True)

        # Compare a good abstract line for line with itself, with a copy whose antenna figures changed and
        # with the copy whose evt_mark pin moved
        antenna = Path(folder) / "antenna_changed.lef"
        antenna.write_text(re.sub(r"(ANTENNAPARTIALMETALAREA )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 1),
                                  good.read_text()))
        for path, expected in ((good, True), (antenna, True), (moved, False)):
            print(f"self-test: {path.name} line for line against {good.name}, expecting "
                  f"{'pass' if expected else 'a fail of that comparison'}", flush=True)
            failed = failed_checks(path, table, build / "self_test.txt", exact=[good])
            compared = any(name.startswith("byte for byte as ") for name in failed)
            matched = not failed if expected else compared
            failures += not matched
            cases.append((path, expected))
            print(f"self-test: {path.name} line for line against {good.name}: "
                  f"{'as expected' if matched else 'NOT as expected'}", flush=True)

        # Compare abstracts of another outline with the good one, pin by pin
        others = Path(folder) / "same_pins"
        print("self-test: making the abstracts of another outline", flush=True)
        subprocess.run([sys.executable, str(CASES / "view_cases.py"), "same-pins", str(others)], check=True)
        other_table = others / "outline_other_bus_pins.csv"
        other_cases = [(others / "outline_other.lef", True)]
        other_cases += [(path, False) for path in sorted(others.glob("outline_other_*.lef"))]
        for path, expected in other_cases:
            print(f"self-test: {path.name} with the same pins as {good.name}, expecting "
                  f"{'pass' if expected else 'a fail of that comparison'}", flush=True)
            failed = failed_checks(path, other_table, build / "self_test.txt", same_pins=[good])
            compared = any(name.startswith("same pins as ") for name in failed)
            matched = not failed if expected else compared
            failures += not matched
            cases.append((path, expected))
            print(f"self-test: {path.name} with the same pins as {good.name}: "
                  f"{'as expected' if matched else 'NOT as expected'}", flush=True)
    print(f"{len(cases) - failures} passed, {failures} failed", flush=True)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Check the abstract's pin edges, bus order and layers.")
    parser.add_argument("lef", nargs="?", help="abstract (default: RESULTS_DIR/handoff/DESIGN_NAME.lef)")
    parser.add_argument("--table", help="bus pin order (default: the committed views/DESIGN_NAME_bus_pins.csv)")
    parser.add_argument("--reference", action="append", default=[],
                        help="abstract that this one must equal in outline, pins and layers (repeatable)")
    parser.add_argument("--same-pins-as", action="append", default=[], metavar="REFERENCE",
                        help="abstract of another outline whose pins this one must have on the same edges, "
                             "in the same order along each edge and on the same layers (repeatable)")
    parser.add_argument("--exact", action="append", default=[], metavar="REFERENCE",
                        help="abstract that this one must equal line for line, antenna statements aside (repeatable)")
    parser.add_argument("--self-test", action="store_true", help="run on the bad abstracts of tests/cases")
    arguments = parser.parse_args()

    results = Path(os.environ.get("RESULTS_DIR", f"build/{DESIGN}"))
    build = Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "lef_view"
    table = Path(arguments.table) if arguments.table else ROOT / "views" / f"{DESIGN}_bus_pins.csv"
    try:
        if arguments.self_test:
            return 0 if self_test(table, build) else 1
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"self-test could not run: {error}")
        print("0 passed, 1 failed")
        return 1
    lef = Path(arguments.lef) if arguments.lef else results / "handoff" / f"{DESIGN}.lef"
    references = [Path(reference) for reference in arguments.reference]
    same_pins = [Path(reference) for reference in arguments.same_pins_as]
    exact = [Path(reference) for reference in arguments.exact]
    return 0 if check_safely(lef, table, build / "report.txt", references, same_pins, exact) else 1


if __name__ == "__main__":
    sys.exit(main())
