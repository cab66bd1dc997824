#!/usr/bin/env python3
# Floorplan picture

import argparse
import os
import re
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units in legend order, with the instance prefixes that belong to each
UNITS = [
    ("aspect", "Aspect corrector", "#f28e2b", ("u_aspect",)),
    ("accumulator", "Accumulator and bank slices", "#4e79a7", ("u_accumulator",)),
    ("sweep", "Sweep and lanes", "#59a14f", ("u_sweep",)),
    ("candidates", "Candidates", "#b07aa1", ("u_candidates",)),
    ("matcher", "Matcher", "#e15759", ("u_matcher",)),
    ("registers", "Registers and ring node", "#17becf", ("u_registers", "u_ring_node", "u_ring_rst_sync")),
    ("bus", "Bus stages", "#e8c100", ("u_bus_west", "u_bus_east")),
]
BUFFERS = ("buffers", "Clock tree, buffers, ties", "#555555",
           ("clkbuf", "clkload", "u_clock_control", "u_rst_sync", "hold", "rebuffer", "load_slew", "fanout",
            "max_cap", "input", "output", "sram_enable", "tie_shared"))
CHANGE = ("change", "Changed cells, ringed", "#d62728", ("eco_", "ring_release_"))
SPARE = ("spare", "Spare cells, boxed", "#1f3bff", ("spare_",))
FILL = ("fill", "Fill", "#e2e2e2", ())
OTHER = ("other", "Gates of no unit", "#ffffff", ())
MACRO_STYLE = ("macro", "SRAM macro, dark pin edge", "#ffffff", ())
BLOCKAGE_STYLE = ("blockage", "Placement blockage", "#9a9a9a", ())
CONGESTION_STYLE = ("congestion", "Global-route overflow", "#ff0000", ())
CATEGORIES = UNITS + [BUFFERS, FILL]
MARKED = [CHANGE, SPARE]
FILL_MASTERS = re.compile(r"sg13g2_(fill|decap)_\w+|sg13g2_antennanp")

# Gates that synthesis and repair name by number carry no unit in their name
NAMELESS = re.compile(r"_\d+_|remap\d+")

# Nets with more loads than this are clocks, resets or enables and say nothing about a unit
NEIGHBOUR_FANOUT = 40

# SRAM macros of each grade, the block's seven unless named here
MACRO_COUNTS = {"150split": 11}

PIN_GROUPS = [
    ("bus in", re.compile(r"mmw_in\b"), "bus"),
    ("events", re.compile(r"evt_"), "aspect"),
    ("bus out", re.compile(r"mmw_out\b"), "bus"),
    ("alerts", re.compile(r"alert_"), "matcher"),
    ("ring", re.compile(r"ring_"), "registers"),
    ("clock, reset, scan", re.compile(r"clk$|rst_n$|scan_"), "buffers"),
]

def fail(message):
    print(f"floorplan picture: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes, blocks, pin_extents = {}, set(), {}
    for path in paths:
        name = pin = None
        supply = False
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[name] = (float(fields[1]), float(fields[3].rstrip(";")))
            elif name and fields[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and len(fields) == 2 and fields[0] == "PIN":
                pin, supply = fields[1], False
            elif pin and fields[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                supply = True
            elif pin and not supply and len(fields) >= 5 and fields[0] == "RECT":
                box = db.DBox(*(float(value) for value in fields[1:5]))
                pin_extents[name] = pin_extents[name] + box if name in pin_extents else box
            elif pin and fields == ["END", pin]:
                pin = None
            elif name and fields == ["END", name]:
                name = None
    return sizes, blocks, pin_extents


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in the DEF")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


# Place a master's own box by a DEF orientation with the lower-left corner of the master at x, y
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FN": db.DTrans.M90, "FE": db.DTrans.M135}


def placement(x, y, size, orient):
    rotation = db.DTrans(ORIENTATIONS[orient])
    corner = (rotation * db.DBox(0, 0, *size)).p1
    return db.DTrans(db.DVector(x - corner.x, y - corner.y)) * rotation


def read_def(path, sizes):
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not design or not units or not die:
        fail("no DESIGN, UNITS or DIEAREA in the DEF")
    scale = 1.0 / int(units.group(1))
    die_box = db.DBox(*(int(value) * scale for value in die.groups()))

    components = {}
    placed = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
    for statement in def_section(text, "COMPONENTS"):
        match = placed.match(statement)
        if not match:
            fail(f"unplaced or unparsed component: {statement[:80]}")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if orient not in ORIENTATIONS:
            fail(f"component {name} has orientation {orient}")
        place = placement(int(x) * scale, int(y) * scale, sizes[master], orient)
        components[name] = (master, place * db.DBox(0, 0, *sizes[master]), place)

    pins = []
    port = re.compile(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
    for statement in def_section(text, "PINS"):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        match = port.search(statement)
        if not match:
            fail(f"unplaced or unparsed pin: {statement[:80]}")
        x1, y1, x2, y2, x, y, orient = match.groups()
        if orient != "N":
            fail(f"pin {name} has orientation {orient}, which the picture does not draw")
        pins.append((name, db.DBox((int(x) + int(x1)) * scale, (int(y) + int(y1)) * scale,
                                   (int(x) + int(x2)) * scale, (int(y) + int(y2)) * scale)))

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for statement in def_section(text, "BLOCKAGES"):
            if statement.startswith("- PLACEMENT"):
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    blockages.append(db.DBox(*(int(value) * scale for value in rect)))

    nets = []
    connection = re.compile(r"\( (\S+) \S+ \)")
    for statement in def_section(text, "NETS"):
        head = statement.split(" + ", 1)[0]
        name = head.split()[1]
        members = [inst for inst in connection.findall(head) if inst != "PIN"]
        nets.append((name, members))
    return design.group(1), die_box, components, pins, blockages, nets


def prefix_of(name):
    return name.replace("\\", "").split(".", 1)[0]


def unit_by_name(name):
    head = prefix_of(name)
    for key, _, _, prefixes in UNITS:
        if head in prefixes:
            return key
    return None


# Classify by instance name
# Synthesis flattens the design and numbers its own gates, which are half of the logic. Each of them takes
# the unit that most of its neighbours on its nets belong to, found in rounds outward from the named cells.
def classify(components, nets, marked_styles):
    category, unit = {}, {}
    unknown = []
    for name, (master, _, _) in components.items():
        if FILL_MASTERS.fullmatch(master):
            category[name] = "fill"
            continue
        marked = next((key for key, _, _, prefixes in marked_styles if name.startswith(prefixes)), None)
        named_unit = unit_by_name(name)
        if marked:
            category[name] = marked
        elif named_unit:
            category[name] = unit[name] = named_unit
        elif any(prefix_of(name).startswith(prefix) for prefix in BUFFERS[3]):
            category[name] = "buffers"
        elif NAMELESS.fullmatch(name):
            category[name] = None
        else:
            unknown.append(name)
    if unknown:
        fail(f"{len(unknown)} instances belong to no category, for example {unknown[:5]}")

    neighbours = defaultdict(list)
    hints = defaultdict(Counter)
    for net, members in nets:
        members = [member for member in members if category.get(member) != "fill"]
        if len(members) > NEIGHBOUR_FANOUT:
            continue
        net_unit = unit_by_name(net)
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
            if net_unit:
                hints[member][net_unit] += 1

    # Vote in rounds from the units known before each round, so the result is independent of order
    order = {key: index for index, (key, _, _, _) in enumerate(UNITS)}
    open_names = sorted(name for name in category if name not in unit and category[name] != "fill")
    rounds = 0
    while open_names:
        rounds += 1
        decided = {}
        for name in open_names:
            votes = Counter(hints[name])
            votes.update(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                decided[name] = min(votes, key=lambda key: (-votes[key], order[key]))
        if not decided:
            break
        unit.update(decided)
        open_names = [name for name in open_names if name not in decided]
    nameless = [name for name in category if category[name] is None]
    for name in nameless:
        category[name] = unit.get(name, "other")
    print(f"floorplan picture: {len(nameless)} nameless gates placed in units by their nets in {rounds} rounds, "
          f"{sum(name not in unit for name in nameless)} left with no unit")
    return category


SOLID, HOLLOW, HATCHED = 0, 1, 5
ALIGN = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
VALIGN = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}


def add_text(cell, layer, string, height, x, y, align="left", valign="center"):
    text = db.DText(string, x, y)
    text.size = height
    text.halign = ALIGN[align]
    text.valign = VALIGN[valign]
    cell.shapes(layer).insert(text)


# Name a macro by its bank or unit, with the half of a split bank
def macro_label(name, master):
    parts = name.replace("\\", "").split(".")
    half = re.fullmatch(r"u_macro_(low|high)", parts[-1])
    owner = f"{parts[-2]} {half.group(1)}" if half else parts[-2]
    shape = re.search(r"_(\d+)x(\d+)_", master)
    return f"{owner}   {shape.group(1)} x {shape.group(2)}" if shape else name


# Name the generator in a text chunk after the PNG header
def add_png_text(path, key, value):
    data = Path(path).read_bytes()
    header_end = 8 + 4 + 4 + 13 + 4
    if data[12:16] != b"IHDR" or struct.unpack(">I", data[8:12])[0] != 13:
        fail(f"{path} does not begin with a PNG header")
    body = b"tEXt" + key.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    Path(path).write_bytes(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of the final layout by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--changes", help="change or metal fix record whose cells are ringed, with the spare cells boxed")
    parser.add_argument("--congestion", help="congestion report of global routing, whose overflowing gcells are drawn")
    arguments = parser.parse_args()
    start = time.time()
    if arguments.changes and not Path(arguments.changes).exists():
        fail(f"missing change record {arguments.changes}")

    sizes, blocks, pin_extents = lef_sizes(arguments.lef)
    design, die, components, pins, blockages, nets = read_def(arguments.def_file, sizes)
    print(f"floorplan picture: read {len(components)} components, {len(pins)} pins and {len(nets)} nets "
          f"in {time.time() - start:.0f} s")
    macros = {name: value for name, value in components.items() if value[0] in blocks}
    wanted = MACRO_COUNTS.get(os.environ.get("GRADE", ""), 7)
    if len(macros) != wanted:
        fail(f"expected {wanted} SRAM macros, found {len(macros)}")

    # Box the spare clusters, and ring the changed cells where a record names them
    # A layout without a change record, such as the derivative's, still has its spare clusters boxed.
    spares = any(name.startswith(SPARE[3]) for name in components)
    marked = MARKED if arguments.changes else [SPARE] if spares else []
    category = classify(components, nets, marked)

    # Build a layout with one layer for each category
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = CATEGORIES + marked + [MACRO_STYLE, BLOCKAGE_STYLE] + ([CONGESTION_STYLE] if arguments.congestion else [])
    if "other" in category.values():
        styles.append(OTHER)
    layers = {key: layout.layer(index + 1, 0) for index, (key, _, _, _) in enumerate(styles)}
    pin_edge = layout.layer(99, 0)
    outline = layout.layer(100, 0)
    ink = layout.layer(101, 0)

    counts = Counter()
    for name, (master, box, _) in components.items():
        if name not in macros:
            top.shapes(layers[category[name]]).insert(box)
            counts[category[name]] += 1
    for key, label, _, _ in styles:
        if counts[key]:
            print(f"floorplan picture: {counts[key]:6d} {label}")

    # Draw the macros with their pin edge, instance and size
    text_height = 36.0
    edge_depth = 9.0
    for name, (master, box, place) in sorted(macros.items()):
        if master not in pin_extents:
            fail(f"no signal pins in the LEF of {master}")
        top.shapes(layers["macro"]).insert(box)
        pins_box = (place * pin_extents[master]) & box
        if pins_box.height() < pins_box.width():
            inward = edge_depth if pins_box.bottom - box.bottom < box.top - pins_box.top else -edge_depth
            band = db.DBox(box.left, pins_box.center().y, box.right, pins_box.center().y + inward)
        else:
            inward = edge_depth if pins_box.left - box.left < box.right - pins_box.right else -edge_depth
            band = db.DBox(pins_box.center().x, box.bottom, pins_box.center().x + inward, box.top)
        top.shapes(pin_edge).insert(band)
        add_text(top, ink, macro_label(name, master), text_height, box.center().x, box.center().y, "center")

    # Ring the changed cells
    # The cells are a few microns wide, so each gets a mark large enough to see at the picture's scale.
    added = []
    if arguments.changes:
        for line in Path(arguments.changes).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["added"] or fields[:1] == ["renamed"]:
                added.append(fields[-2] if fields[0] == "added" else fields[2])
            elif fields[:1] == ["moved"] or fields[:1] == ["spare_used"]:
                # A metal fix record names the cells whose pins it moves and the spares that it uses.
                name = fields[1].rsplit("/", 1)[0]
                if name not in added:
                    added.append(name)
        missing = [name for name in added if name not in components]
        if missing:
            fail(f"changed cells not in the DEF: {missing[:5]}")
        ring = 24.0
        for name in added:
            centre = components[name][1].center()
            top.shapes(layers["change"]).insert(db.DBox(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring))

    # Box the spare clusters
    if SPARE in marked:
        clusters = defaultdict(list)
        for name, (master, box, _) in components.items():
            if name.startswith(SPARE[3]):
                cluster = re.match(r"spare_u_[a-z_]*[a-z]_\d+_", name)
                if not cluster:
                    fail(f"spare cell {name} names no cluster")
                clusters[cluster.group(0)].append(box)
        for cluster, boxes in sorted(clusters.items()):
            span = boxes[0]
            for box in boxes[1:]:
                span = span + box
            top.shapes(layers["spare"]).insert(span.enlarged(12.0, 12.0))
        if arguments.changes:
            print(f"floorplan picture: {len(added)} changed cells ringed, {len(clusters)} spare clusters boxed")
        else:
            print(f"floorplan picture: {len(clusters)} spare clusters boxed")

    # Mark the signal pins outside the die and name each group
    margin = 270.0
    tick = 30.0
    gap = 14.0
    edges = defaultdict(list)
    for name, box in pins:
        group = next((group for group in PIN_GROUPS if group[1].match(name)), None)
        if not group:
            fail(f"pin {name} belongs to no pin group")
        if box.left <= die.left + 1:
            edge, mark = "west", db.DBox(die.left - tick, box.bottom, die.left, box.top).enlarged(0, 2)
        elif box.right >= die.right - 1:
            edge, mark = "east", db.DBox(die.right, box.bottom, die.right + tick, box.top).enlarged(0, 2)
        elif box.top >= die.top - 1:
            edge, mark = "north", db.DBox(box.left, die.top, box.right, die.top + tick).enlarged(2, 0)
        else:
            edge, mark = "south", db.DBox(box.left, die.bottom - tick, box.right, die.bottom).enlarged(2, 0)
        top.shapes(layers[group[2]]).insert(mark)
        edges[(edge, group[0])].append(box)
    for (edge, label), boxes in sorted(edges.items()):
        span = boxes[0]
        for box in boxes[1:]:
            span = span + box
        middle = span.center()
        if edge == "west":
            add_text(top, ink, label, text_height, die.left - tick - gap, middle.y, "right")
        elif edge == "east":
            add_text(top, ink, label, text_height, die.right + tick + gap, middle.y)
        elif edge == "north":
            add_text(top, ink, label, text_height, middle.x, die.top + tick + gap, "center", "bottom")
        else:
            add_text(top, ink, label, text_height, middle.x, die.bottom - tick - gap, "center", "top")
    for box in blockages:
        top.shapes(layers["blockage"]).insert(box)
    top.shapes(outline).insert(die)

    # Draw the gcells that global routing left over their capacity
    if arguments.congestion:
        if not Path(arguments.congestion).exists():
            fail(f"missing congestion report {arguments.congestion}")
        cells = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)",
                           Path(arguments.congestion).read_text())
        markers = Path(arguments.congestion).read_text().count("violation type:")
        if len(cells) != markers:
            fail(f"{markers} markers but {len(cells)} boxes in {arguments.congestion}")
        for cell in cells:
            box = db.DBox(*map(float, cell))
            top.shapes(layers["congestion"]).insert(box.enlarged(4.0, 4.0))
        print(f"floorplan picture: {len(cells)} overflowing gcells drawn")
    add_text(top, ink, f"{design}   {die.width():.2f} x {die.height():.2f} um", text_height,
             die.left - margin + 0.5 * text_height, die.top + tick + gap, "left", "bottom")

    # Add the legend under the die
    columns = 3
    column_width = (die.width() + 2 * margin) / columns
    row_height = 1.5 * text_height
    legend_top = die.bottom - tick - 2 * gap - 1.5 * text_height
    for index, (key, label, _, _) in enumerate(styles):
        column, row = index % columns, index // columns
        x = die.left - margin + column * column_width + 0.5 * text_height
        y = legend_top - (row + 1) * row_height
        swatch = db.DBox(x, y, x + 1.6 * text_height, y + text_height)
        top.shapes(layers[key]).insert(swatch)
        top.shapes(outline).insert(swatch)
        if key == "macro":
            top.shapes(pin_edge).insert(db.DBox(swatch.left, swatch.bottom, swatch.right, swatch.bottom + edge_depth))
        add_text(top, ink, label, 0.85 * text_height, swatch.right + 0.5 * text_height, swatch.center().y)
    rows = (len(styles) + columns - 1) // columns
    picture = db.DBox(die.left - margin, legend_top - rows * row_height - 2 * gap,
                      die.right + margin, die.top + tick + 2 * gap + text_height)

    # Render offscreen with solid fills, later layers on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # Draw the fill first and the units last, so that a pixel shared with fill shows the unit.
    drawing = [(layers[key], color, color, 0) for key, _, color, _ in reversed(CATEGORIES)]
    if "other" in layers:
        drawing.append((layers["other"], OTHER[2], "#000000", 1))
    for key, _, color, _ in marked:
        drawing.append((layers[key], None, color, 3))
    drawing += [(layers["blockage"], BLOCKAGE_STYLE[2], BLOCKAGE_STYLE[2], 1),
                (layers["macro"], MACRO_STYLE[2], "#000000", 1), (pin_edge, "#333333", "#333333", 0),
                (outline, None, "#000000", 1)]
    if arguments.congestion:
        drawing.append((layers["congestion"], CONGESTION_STYLE[2], CONGESTION_STYLE[2], 1))
    # Give the text layer a white frame to hide the origin mark that the viewer draws at every text.
    drawing += [(ink, None, "#ffffff", 0)]
    for layer, fill_color, frame_color, frame_width in drawing:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.dither_pattern = (HATCHED if layer == layers["blockage"] else SOLID) if fill_color else HOLLOW
        if fill_color:
            properties.fill_color = int(fill_color[1:], 16)
        properties.frame_color = int(frame_color[1:], 16)
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    width = arguments.width
    height = round(width * picture.height() / picture.width())
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).unlink(missing_ok=True)
    view.save_image_with_options(arguments.out, width, height, 0, 2, 0, picture, False)
    if not Path(arguments.out).exists():
        fail(f"no picture in {arguments.out}")
    add_png_text(arguments.out, "Comment",
                 f"Generated by flow/scripts/floorplan_picture.py from {Path(arguments.def_file).name}")
    print(f"floorplan picture: wrote {arguments.out}, {width} x {height} pixels, "
          f"{Path(arguments.out).stat().st_size // 1024} kB, in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
