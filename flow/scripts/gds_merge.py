#!/usr/bin/env python3
"""GDS merge"""

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, in reading order")
    parser.add_argument("--map", required=True, help="layer map from LEF/DEF layers to GDS layers")
    parser.add_argument("--gds", action="append", default=[], help="GDS library of standard cells or macros")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--forbid", action="append", default=[], help="layer that must hold no shape")
    parser.add_argument("--out", required=True, help="merged GDS")
    return parser.parse_args()


def layers_of(map_file, name):
    """GDS layer numbers that the map gives a LEF/DEF layer."""
    numbers = set()
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and fields[0] == name:
                numbers.add(int(fields[2]))
    return numbers


def main():
    args = parse_arguments()
    failures = 0

    # Read the cell libraries
    library = db.Layout()
    for path in args.gds:
        print(f"reading {path}")
        library.read(path)

    # Read the routed design with the cells taken from the libraries
    # Mode 2 takes no LEF geometry, so a cell that no library holds stays an
    # empty ghost cell and is caught below.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = [library]
    config.paths_relative_to_cwd = True
    config.produce_pins = True
    config.produce_labels = True
    layout = db.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    top.name = args.top

    # Check that every placed cell has a layout
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    missing = sorted(layout.cell(index).name for index in used
                     if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty())
    print(f"placed cells: {len(used)} masters, {len(missing)} without a layout")
    if missing:
        print("FAIL: no layout for " + " ".join(missing[:20]))
        failures += 1

    # Count the pins and their labels on each metal
    pins = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if info.datatype == 2 and shapes.size() > 0:
            pins.setdefault(info.layer, [0, 0])[0] += shapes.size()
        if info.datatype == 25:
            texts = sum(1 for shape in shapes.each() if shape.is_text())
            if texts > 0:
                pins.setdefault(info.layer, [0, 0])[1] += texts
    for number, (shapes, labels) in sorted(pins.items()):
        print(f"layer {number}: {shapes} pin shapes on datatype 2, {labels} labels on datatype 25")
    if not pins:
        print("FAIL: the block has no pin shapes")
        failures += 1

    # Refuse shapes on forbidden layers, inside the cells too
    for name in args.forbid:
        numbers = layers_of(args.map, name)
        if not numbers:
            print(f"FAIL: the layer map has no layer {name}")
            failures += 1
            continue
        count = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in numbers:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    count += 1
                    shapes.next()
        print(f"{name} (GDS layer {', '.join(map(str, sorted(numbers)))}): {count} shapes")
        if count > 0:
            print(f"FAIL: {count} shapes on {name}")
            failures += 1

    # Write the merged layout
    # Timestamps are left out so that a rebuild gives the same bytes and the release checksum holds.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}")
    if failures:
        print(f"{failures} checks failed")
        return 1
    print("GDS merge passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
