#!/usr/bin/env python3
# Bus pin order

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Final layout stage, 11_final once the metal fix has run
FINAL_STAGE = os.environ.get("FINAL_STAGE", "7_final")

ROOT = Path(__file__).resolve().parents[2]
SETTINGS = ROOT / "flow" / "scripts" / "settings.tcl"
CASES = ROOT / "tests" / "cases"
BITS = 136
TOLERANCE = 1e-6


class CheckFailed(Exception):
    pass


# Read the layout settings through Tcl, so that they mean what the flow reads
def read_settings(path):
    script = (
        "set before [info globals]\n"
        f"source {{{path}}}\n"
        "foreach name [info globals] {\n"
        "  if {$name ni $before} { puts \"$name\\t[set $name]\" }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


# Rotate a pin offset by a DEF orientation
def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


# Read the die and the pins of a DEF
# Only the header and the PINS section are read, which keeps a routed DEF quick.
def read_pins(path):
    scale = 1000.0
    die = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if inside:
                if line.startswith("END PINS"):
                    break
                lines.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / scale for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("PINS "):
                inside = True
    if die is None:
        raise CheckFailed(f"{path} has no DIEAREA")
    if not inside:
        raise CheckFailed(f"{path} has no PINS section")

    pins = {}
    for statement in "".join(lines).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0 = int(place.group(1)), int(place.group(2))
        corners = [orient_point(int(layer.group(index)), int(layer.group(index + 1)), place.group(3)) for index in (2, 4)]
        xs = [(x0 + dx) / scale for dx, _ in corners]
        ys = [(y0 + dy) / scale for _, dy in corners]
        pins[name] = {"layer": layer.group(1), "box": (min(xs), min(ys), max(xs), max(ys))}
    return die, pins


def centre(pin):
    box = pin["box"]
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


# Check the bus pins and list them bit by bit
def check_bus(die, pins, pitch, layer):
    problems = []
    rows = []
    for bit in range(BITS):
        west = pins.get(f"mmw_in[{bit}]")
        east = pins.get(f"mmw_out[{bit}]")
        if west is None or east is None:
            problems.append(f"bit {bit} has no placed pin on {'the west' if west is None else 'the east'} edge")
            continue
        if abs(west["box"][0] - die[0]) > TOLERANCE:
            problems.append(f"mmw_in[{bit}] does not touch the west edge")
        if abs(east["box"][2] - die[2]) > TOLERANCE:
            problems.append(f"mmw_out[{bit}] does not touch the east edge")
        west_x, west_y = centre(west)
        east_x, east_y = centre(east)
        if abs(west_y - east_y) > TOLERANCE:
            problems.append(f"bit {bit} at y {west_y:.3f} west and {east_y:.3f} east")
        if west["layer"] != layer or east["layer"] != layer:
            problems.append(f"bit {bit} on {west['layer']} west and {east['layer']} east, not {layer}")
        if rows and rows[-1][0] == bit - 1:
            step = west_y - rows[-1][2]
            if abs(step - pitch) > TOLERANCE:
                problems.append(f"bit {bit} is {step:.3f} um above bit {bit - 1}, not {pitch}")
        rows.append((bit, west_x, west_y, east_x, east_y, west["layer"]))
    return rows, problems


def write_table(rows, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bit", "west_x_um", "west_y_um", "east_x_um", "east_y_um", "layer"])
        for bit, west_x, west_y, east_x, east_y, layer in rows:
            writer.writerow([bit, f"{west_x:.3f}", f"{west_y:.3f}", f"{east_x:.3f}", f"{east_y:.3f}", layer])


# Check one DEF and write its table only when every bit holds
def run(def_file, table, settings):
    pitch = float(settings["bus_pin_pitch"])
    layer = settings["pin_layer"]
    print(f"reading {def_file}", flush=True)
    die, pins = read_pins(def_file)
    rows, problems = check_bus(die, pins, pitch, layer)
    for problem in problems[:10]:
        print(f"  {problem}", flush=True)
    if len(problems) > 10:
        print(f"  and {len(problems) - 10} more", flush=True)
    table.unlink(missing_ok=True)
    if problems:
        print(f"bus pin order: {len(problems)} faults: FAIL", flush=True)
        return False
    write_table(rows, table)
    print(f"bus pin order: {BITS} bits level on both edges, bit {BITS - 1} north, {pitch} um pitch on {layer}: pass",
          flush=True)
    print(f"wrote {table}", flush=True)
    return True


def run_safely(def_file, table, settings):
    try:
        return run(def_file, table, settings)
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"bus pin order could not be checked: {error}: FAIL", flush=True)
        return False


SELF_TEST_CASES = [
    ("floorplan_pins.def", True),
    ("floorplan_bus_swapped.def", False),
    ("missing.def", False),
]


def self_test(settings):
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for case, expected in SELF_TEST_CASES:
            print(f"self-test: {case}, expecting {'pass' if expected else 'fail'}", flush=True)
            table = Path(folder) / "bus_pins.csv"
            passed = run_safely(CASES / case, table, settings)
            matched = passed == expected and table.exists() == expected
            failures += not matched
            print(f"self-test: {case}: {'as expected' if matched else 'NOT as expected'}", flush=True)
    print(f"{len(SELF_TEST_CASES) - failures} passed, {failures} failed", flush=True)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Check the bus pin order of a layout and write it as a table.")
    parser.add_argument("def_file", nargs="?", help="final DEF (default: RESULTS_DIR/FINAL_STAGE.def)")
    parser.add_argument("--table", help="table to write (default: RESULTS_DIR/views/DESIGN_NAME_bus_pins.csv)")
    parser.add_argument("--self-test", action="store_true", help="run the check on the cases in tests/cases")
    arguments = parser.parse_args()

    try:
        settings = read_settings(SETTINGS)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"settings could not be read: {error}: FAIL", flush=True)
        return 1
    if arguments.self_test:
        return 0 if self_test(settings) else 1

    results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    design = os.environ.get("DESIGN_NAME", "pembina_tde")
    def_file = Path(arguments.def_file) if arguments.def_file else results / f"{FINAL_STAGE}.def"
    table = Path(arguments.table) if arguments.table else results / "views" / f"{design}_bus_pins.csv"
    return 0 if run_safely(def_file, table, settings) else 1


if __name__ == "__main__":
    sys.exit(main())
