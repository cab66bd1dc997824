#!/usr/bin/env python3
# Layers changed between two layouts

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Base layers and masks of the metal fix
FIXED_LAYERS = ("Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2")
LAYER_ORDER = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
               "TopMetal1", "TopVia2", "TopMetal2")


STATEMENT = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW)\s")


class CheckFailed(Exception):
    pass


# Read the layers of every via that the technology LEF defines
def lef_vias(path):
    vias = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and len(words) >= 2 and words[0].upper() == "LAYER":
            vias[name].add(words[1].rstrip(";"))
        elif name and len(words) == 2 and words[0].upper() == "END" and words[1] == name:
            name = None
    if not vias:
        raise CheckFailed(f"no via in {path}")
    return vias


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    return match.group(1) if match else ""


def entries(body):
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        yield match.group(1), match.group(2)


# Add the vias that the DEF defines
def def_vias(text, vias):
    vias = dict(vias)
    for name, body in entries(section(text, "VIAS")):
        layers = set()
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if match:
            layers.update(match.groups())
        layers.update(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", body))
        vias[name] = layers
    return vias


# Split one net's wiring into its path statements, each with its layers
# A statement is the layer word of a ROUTED or NEW path and all that follows
# it, as written. It draws on its own layer and on every layer of its vias.
def statements(body, vias):
    found = []
    for part in STATEMENT.split(body)[1:]:
        words = part.split()
        if not words:
            continue
        layers = {words[0]}
        for word in words[1:]:
            if word in vias:
                layers.update(vias[word])
        found.append((layers, " ".join(words)))
    return found


def read_def(path, vias):
    if not Path(path).exists():
        raise CheckFailed(f"missing DEF {path}")
    text = Path(path).read_text()
    vias = def_vias(text, vias)
    layout = {"components": Counter(), "pins": Counter(), "shapes": defaultdict(Counter)}
    for name in ("COMPONENTS", "PINS"):
        for entry, body in entries(section(text, name)):
            layout[name.lower()][(entry, " ".join(body.split()))] += 1
    for name in ("SPECIALNETS", "NETS"):
        for net, body in entries(section(text, name)):
            for layers, statement in statements(body, vias):
                for layer in layers:
                    layout["shapes"][layer][(net, statement)] += 1
    return layout


def layer_key(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


# Compare two layouts and list what changed on each layer
def compare(start, final):
    changes = {}
    for layer in sorted(set(start["shapes"]) | set(final["shapes"]), key=layer_key):
        before = start["shapes"].get(layer, Counter())
        after = final["shapes"].get(layer, Counter())
        removed = before - after
        added = after - before
        if removed or added:
            nets = sorted({net for net, shape in removed} | {net for net, shape in added})
            changes[layer] = (sum(removed.values()), sum(added.values()), nets)
    cells = sum(((start["components"] - final["components"]) + (final["components"] - start["components"])).values())
    pins = sum(((start["pins"] - final["pins"]) + (final["pins"] - start["pins"])).values())
    return changes, cells, pins


def report(changes, cells, pins, fixed, allowed_nets):
    print(f"components changed: {cells}, pins changed: {pins}", flush=True)
    failures = []
    if cells:
        failures.append(f"{cells} component lines differ")
    if pins:
        failures.append(f"{pins} pin lines differ")
    nets = set()
    for layer, (removed, added, layer_nets) in changes.items():
        nets.update(layer_nets)
        shown = ", ".join(layer_nets[:6]) + (", ..." if len(layer_nets) > 6 else "")
        print(f"  {layer}: {removed} statements removed, {added} added, on {len(layer_nets)} nets ({shown})")
        if layer in fixed:
            failures.append(f"{layer} changed")
    print(f"changed layers: {' '.join(changes) or 'none'}")
    print(f"nets with changed wiring: {len(nets)}")
    if allowed_nets is not None:
        others = sorted(nets - allowed_nets)
        if others:
            failures.append(f"{len(others)} nets outside the rerouted list changed ({', '.join(others[:6])})")
    for failure in failures:
        print(f"  {failure}")
    return not failures


# Move one Metal4 wire of the start layout by one track
def moved_metal4(path, build):
    text = Path(path).read_text()
    start = text.index("\nNETS ")
    match = re.compile(r"(NEW Metal4 \( )(\d+)( \d+ \) \( \* \d+ \))").search(text, start)
    if not match:
        raise CheckFailed(f"no upright Metal4 wire in the nets of {path}")
    moved = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]
    build.mkdir(parents=True, exist_ok=True)
    case = build / "metal4_moved.def"
    case.write_text(moved)
    print(f"self-test: moved the Metal4 wire at x {match.group(2)} by 0.48 um into {case}", flush=True)
    return case


def self_test(start_path, vias, build):
    start = read_def(start_path, vias)
    outcomes = []
    print(f"self-test: {start_path} against itself, expecting a pass", flush=True)
    outcome = report(*compare(start, start), FIXED_LAYERS, set())
    print(f"self-test: same layout: {'passes as expected' if outcome else 'NOT as expected'}", flush=True)
    outcomes.append(outcome)
    bad = read_def(moved_metal4(start_path, build), vias)
    print("self-test: expecting Metal4 to fail", flush=True)
    changes, cells, pins = compare(start, bad)
    outcome = not report(changes, cells, pins, FIXED_LAYERS, None) and list(changes) == ["Metal4"]
    print(f"self-test: moved Metal4 wire: {'fails as expected' if outcome else 'NOT as expected'}", flush=True)
    outcomes.append(outcome)
    print(f"{outcomes.count(True)} passed, {outcomes.count(False)} failed")
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description="List the metal and via layers that differ between two DEFs.")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", nargs="?", help="DEF of the final layout")
    parser.add_argument("--nets", help="file of the nets whose wiring may change, one a line")
    parser.add_argument("--self-test", action="store_true", help="see the check fail on a moved Metal4 wire")
    arguments = parser.parse_args()

    build = Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "layer_changes"
    try:
        tech_lef = os.environ.get("TECH_LEF")
        if not tech_lef or not Path(tech_lef).exists():
            raise CheckFailed("set TECH_LEF to the technology LEF")
        vias = lef_vias(tech_lef)
        if arguments.self_test:
            return 0 if self_test(arguments.start, vias, build) else 1
        if not arguments.final:
            raise CheckFailed("give the final DEF")
        allowed = None
        if arguments.nets:
            allowed = set(Path(arguments.nets).read_text().split())
        print(f"start {arguments.start}, final {arguments.final}", flush=True)
        start = read_def(arguments.start, vias)
        final = read_def(arguments.final, vias)
        passed = report(*compare(start, final), FIXED_LAYERS, allowed)
        print(f"check layers: {'pass' if passed else 'FAIL'}")
        return 0 if passed else 1
    except (CheckFailed, OSError, ValueError, IndexError) as error:
        print(f"check could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
