#!/usr/bin/env python3
# Masks changed between two GDS files

import argparse
import hashlib
import os
import sys
import tempfile
import time
from collections import Counter

import klayout.db as db

# GDS layer numbers of the kit's masks, as the platform's map gives them
MASKS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
         67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


class CheckFailed(Exception):
    pass


# Digest the shapes of one layer in the top cell
# The routed wires, vias and pins are drawn in the top cell, and the cells below it are the kit's and the
# SRAMs' own layouts, which the comparison of instances covers.
def layer_digests(layout, top):
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                        for shape in top.shapes(index).each())
        digest = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
        digests[(info.layer, info.datatype)] = (len(shapes), digest)
    return digests


# List the instances of the top cell with their cell and placement
def instances(layout, top):
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans}" for inst in top.each_inst())


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckFailed(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# Give the layers that a via cell draws on
def via_layers(layout, name):
    cell = layout.cell(name)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not cell.shapes(index).is_empty()}


# Compare the two layouts
# The router's vias are placed as instances of via cells (VIA_*), so a via that differs counts on the
# layers of its cell. Every other instance, a cell or an SRAM, belongs to the base layers and must match.
def compare(start_path, final_path):
    start_layout, start_top = read(start_path)
    final_layout, final_top = read(final_path)
    start_instances = instances(start_layout, start_top)
    final_instances = instances(final_layout, final_top)
    differ = sorted(set(start_instances) ^ set(final_instances))
    changed_cells = [line for line in differ if not line.startswith("VIA_")]
    start = layer_digests(start_layout, start_top)
    final = layer_digests(final_layout, final_top)
    changed = {}
    for key in sorted(set(start) | set(final)):
        if start.get(key, (0, None))[1] != final.get(key, (0, None))[1]:
            changed[key] = (start.get(key, (0, None))[0], final.get(key, (0, None))[0])
    vias = Counter(line.split()[0] for line in differ if line.startswith("VIA_"))
    for name, count in sorted(vias.items()):
        layout = final_layout if final_layout.has_cell(name) else start_layout
        for key in via_layers(layout, name):
            before, after = changed.get(key, (0, 0))
            changed[key] = (before, after)
        print(f"  {count} placements of via {name} differ")
    return changed_cells, changed


def report(changed_cells, changed):
    masks = sorted({MASKS.get(layer, f"{layer}/{datatype}") for layer, datatype in changed},
                   key=lambda name: list(MASKS.values()).index(name) if name in MASKS.values() else 99)
    for (layer, datatype), (before, after) in sorted(changed.items()):
        print(f"  changed {MASKS.get(layer, '?'):10s} {layer}/{datatype}: {before} shapes in the top cell, then {after}")
    print(f"instances that differ: {len(changed_cells)}")
    print(f"masks that change: {' '.join(masks) if masks else 'none'}")
    return masks


# Move one Metal4 shape of the top cell in a copy, and see the check name Metal4
def self_test(start_path):
    layout, top = read(start_path)
    metal4 = next((index for index in layout.layer_indexes()
                   if (layout.get_info(index).layer, layout.get_info(index).datatype) == (50, 0)), None)
    if metal4 is None or top.shapes(metal4).is_empty():
        raise CheckFailed("self-test: the start layout has no Metal4 shape in its top cell")
    shape = next(iter(top.shapes(metal4).each()))
    shape.transform(db.Trans(480, 0))
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "moved_metal4.gds")
        layout.write(bad)
        changed_cells, changed = compare(start_path, bad)
    masks = report(changed_cells, changed)
    if masks != ["Metal4"] or changed_cells:
        raise CheckFailed(f"self-test: a moved Metal4 shape gave {masks}")
    print("self-test: failed as expected, on Metal4 alone")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS of the start layout")
    parser.add_argument("final", nargs="?", help="GDS of the final layout")
    parser.add_argument("--self-test", action="store_true", help="first see a moved Metal4 shape found")
    parser.add_argument("--allowed", nargs="*", default=[], help="masks that may change")
    arguments = parser.parse_args()
    began = time.time()
    try:
        if arguments.self_test:
            self_test(arguments.start)
        if arguments.final:
            print(f"start {arguments.start}, final {arguments.final}")
            changed_cells, changed = compare(arguments.start, arguments.final)
            masks = report(changed_cells, changed)
            if changed_cells:
                raise CheckFailed(f"{len(changed_cells)} instances differ, for example {changed_cells[:3]}")
            extra = [mask for mask in masks if mask not in arguments.allowed]
            if extra:
                raise CheckFailed(f"masks change that may not: {' '.join(extra)}")
            print(f"check masks: only {' '.join(masks) if masks else 'none'} change: pass ({time.time() - began:.0f} s)")
    except CheckFailed as error:
        print(f"check masks: {error}: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
