#!/usr/bin/env python3
# No shape on TopMetal2

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

# Final layout stage, 11_final once the metal fix has run
FINAL_STAGE = os.environ.get("FINAL_STAGE", "7_final")

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
FORBIDDEN = ("TopMetal2", "TopVia2")


class CheckFailed(Exception):
    pass


def kit_layer_map():
    path = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
    if not path.exists():
        raise CheckFailed(f"missing layer map {path}")
    return path


# Read the GDS layer numbers of the forbidden layers from the kit's map
def gds_layers(map_path):
    numbers = {}
    for line in Path(map_path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[0] in FORBIDDEN:
            numbers.setdefault(fields[0], set()).add(int(fields[2]))
    for name in FORBIDDEN:
        if len(numbers.get(name, ())) != 1:
            raise CheckFailed(f"the layer map gives {name} {len(numbers.get(name, ()))} layer numbers")
    return {name: numbers[name].pop() for name in FORBIDDEN}


def check_gds(path, numbers):
    if not Path(path).exists():
        raise CheckFailed(f"missing GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckFailed(f"{path} has {len(tops)} top cells")
    top = tops[0]
    found = {}
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total += 1
        for name, number in numbers.items():
            if info.layer != number:
                continue
            count = 0
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                found[f"{name} {info.layer}/{info.datatype}"] = count
    print(f"{path}: top cell {top.name}, {total} layers in use", flush=True)
    for layer, count in sorted(found.items()):
        print(f"  {count} shapes on {layer}")
    return found


# Collect the LEF vias that touch a forbidden layer
def lef_vias(paths):
    vias = set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "LAYER" and words[1].rstrip(";") in FORBIDDEN:
                vias.add(name)
            elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
                name = None
    return vias


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


# Count forbidden layers and vias in the sections that draw shapes
def check_def(path, vias):
    if not Path(path).exists():
        raise CheckFailed(f"missing DEF {path}")
    text = Path(path).read_text()
    vias = set(vias)
    for statement in section(text, "VIAS").split(";"):
        words = statement.split()
        if len(words) > 1 and any(word in FORBIDDEN for word in words):
            vias.add(words[1])
    found = {}
    for name in ("PINS", "SPECIALNETS", "NETS", "FILLS"):
        body = section(text, name)
        for layer in FORBIDDEN:
            count = len(re.findall(rf"(?<![\w-]){layer}(?![\w-])", body))
            if count:
                found[f"{layer} in {name}"] = count
        for via in sorted(vias):
            count = len(re.findall(rf"(?<![\w-]){re.escape(via)}(?![\w-])", body))
            if count:
                found[f"via {via} in {name}"] = count
    print(f"{path}: {len(text.splitlines())} lines", flush=True)
    for layer, count in sorted(found.items()):
        print(f"  {count} references to {layer}")
    return found


def check(gds, def_file, numbers, vias):
    results = []
    for name, path, function, argument in (("GDS", gds, check_gds, numbers), ("DEF", def_file, check_def, vias)):
        try:
            found = function(path, argument)
            ok = not found
            text = "nothing on TopMetal2 or TopVia2" if ok else f"{sum(found.values())} shapes or references"
        except CheckFailed as error:
            ok = False
            text = str(error)
        results.append(ok)
        print(f"check {name}: {text}: {'pass' if ok else 'FAIL'}", flush=True)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return failed == 0


def self_test(numbers, vias, build):
    build.mkdir(parents=True, exist_ok=True)
    gds = build / "topmetal2_strap.gds"
    subprocess.run([sys.executable, str(CASES / "topmetal2_gds.py"), str(gds)], check=True)
    case = CASES / "topmetal2_strap.def"
    print(f"self-test: {gds.name} and {case.name}, expecting both to fail", flush=True)
    outcomes = []
    for label, function, path, argument in (("GDS", check_gds, gds, numbers), ("DEF", check_def, case, vias)):
        try:
            expected = bool(function(path, argument))
        except CheckFailed as error:
            print(f"self-test: {label} could not be read: {error}")
            expected = False
        print(f"self-test: {label}: {'fails as expected' if expected else 'NOT as expected'}", flush=True)
        outcomes.append(expected)
    print(f"{outcomes.count(True)} passed, {outcomes.count(False)} failed")
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape on TopMetal2 in the final GDS and DEF.")
    parser.add_argument("--gds", help="final GDS (default: RESULTS_DIR/FINAL_STAGE.gds)")
    parser.add_argument("--def", dest="def_file", help="final DEF (default: RESULTS_DIR/FINAL_STAGE.def)")
    parser.add_argument("--self-test", action="store_true", help="run on the bad cases in tests/cases")
    arguments = parser.parse_args()

    results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    build = Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "no_topmetal2"
    try:
        numbers = gds_layers(kit_layer_map())
        print("layers " + ", ".join(f"{name} {number}" for name, number in numbers.items()), flush=True)
        tech_lef = os.environ.get("TECH_LEF")
        if not tech_lef or not Path(tech_lef).exists():
            raise CheckFailed("set TECH_LEF to the technology LEF")
        vias = lef_vias([tech_lef])
        if arguments.self_test:
            return 0 if self_test(numbers, vias, build) else 1
        gds = arguments.gds or results / f"{FINAL_STAGE}.gds"
        def_file = arguments.def_file or results / f"{FINAL_STAGE}.def"
        return 0 if check(gds, def_file, numbers, vias) else 1
    except (CheckFailed, OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"check could not run: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
