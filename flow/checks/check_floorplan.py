#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

BANKS = [("u_bank0", "N"), ("u_bank1", "FS"), ("u_bank2", "N"), ("u_bank3", "FS")]
LINES = [("u_line0", "N"), ("u_line1", "FS")]
CATALOG = ("u_catalog", "FS")
CORE_CLOCK = "clk"
RING_CLOCK = "ring_clk"

# Split-bank derivative
# Each bank's low half faces north (FS) and its high half south (N) across the bank's own channel. The
# columns list their macros and the corridor from south to north.
SPLIT_BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
HALVES = [(f"{bank}.u_macro_{half}", orient) for bank in SPLIT_BANKS
          for half, orient in (("low", "FS"), ("high", "N"))]
WEST_COLUMN = ["u_bank3.u_macro_low", "u_bank3.u_macro_high", "corridor", "u_bank2.u_macro_low",
               "u_bank2.u_macro_high", "u_bank1.u_macro_low", "u_bank1.u_macro_high"]
EAST_COLUMN = ["u_bank0.u_macro_low", "u_bank0.u_macro_high", "corridor", "u_catalog", "u_line1", "u_line0"]

# Floorplans by grade
# The corridor lies between the north edge of its south macro and the south edge of its north macro.
FLOORPLANS = {
    "block": {"settings": "flow/scripts/settings.tcl", "macros": BANKS + LINES + [CATALOG],
              "corridor": ("u_bank2", "u_bank1"), "limits": None, "alerts_above": CATALOG[0]},
    "split": {"settings": "split/scripts/settings.tcl", "macros": HALVES + LINES + [CATALOG],
              "corridor": tuple(WEST_COLUMN[WEST_COLUMN.index("corridor") + step] for step in (-1, 1)),
              "limits": "signoff/pembina_tde_150_split.limits.toml", "alerts_above": "u_bank0.u_macro_high"},
}
GRADES = {"120": "block", "150": "block", "150split": "split"}
CONFIGURATIONS = {"pembina_tde": "block", "pembina_tde_150": "block", "pembina_tde_150_split": "split"}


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
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, cwd=ROOT)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_lef(paths):
    macros = {}
    site = None
    for path in paths:
        macro = None
        pin = None
        in_site = False
        for raw in Path(path).read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                in_site = True
            elif in_site and words[0] == "SIZE":
                site = (float(words[1]), float(words[3]))
                in_site = False
            elif words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "pins": {}, "class": None, "size": (0.0, 0.0), "signal_shapes": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "RECT" and pin is not None and macro["pins"][pin] in ("INPUT", "OUTPUT"):
                numbers = [float(word) for word in words[1:] if word != ";"][-4:]
                macro["signal_shapes"].append(numbers)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return macros, site


def plain(name):
    return name.replace("\\", "")


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip().startswith("-")]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


# Rotate a pin offset by a DEF orientation
def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


# Find the edge that holds a macro's signal pins, after its orientation
def pin_edge(macro, orient):
    shapes = macro["signal_shapes"]
    if not shapes:
        raise CheckFailed(f"{macro['name']} has no signal pin shapes in its LEF")
    width, height = macro["size"]
    x = sum(shape[0] + shape[2] for shape in shapes) / (2 * len(shapes))
    y = sum(shape[1] + shape[3] for shape in shapes) / (2 * len(shapes))
    distances = {(-1, 0): x, (1, 0): width - x, (0, -1): y, (0, 1): height - y}
    outward = min(distances, key=distances.get)
    turned = tuple(round(value) for value in orient_point(*outward, orient))
    return {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}[turned]


class Layout:
    def __init__(self, path, macros):
        text = Path(path).read_text()
        self.text = text
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.scale = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise CheckFailed(f"{path} has no DIEAREA")
        self.die = [int(value) / self.scale for value in die.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count_x * step_x) / self.scale))

        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            if not match:
                name = statement.split()[1]
                raise CheckFailed(f"component {plain(name)} is not placed")
            name, master, x, y, orient = match.groups()
            width, height = macros[master]["size"] if master in macros else (0.0, 0.0)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / self.scale, int(y) / self.scale
            self.components[plain(name)] = {
                "master": master, "orient": orient, "box": (x, y, x + width, y + height),
                "class": macros.get(master, {}).get("class"),
            }

        self.pins = {}
        for statement in statements(section(text, "PINS")):
            name = plain(statement.split()[1])
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            pin = {"direction": direction.group(1) if direction else None, "layer": None, "centre": None}
            if layer and place:
                x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
                dx, dy = orient_point((x1 + x2) / 2.0, (y1 + y2) / 2.0, place.group(3))
                pin["layer"] = layer.group(1)
                pin["centre"] = ((int(place.group(1)) + dx) / self.scale, (int(place.group(2)) + dy) / self.scale)
            self.pins[name] = pin

        self.nets = {}
        self.net_of = {}
        for statement in statements(section(text, "NETS")):
            head = statement.split("+", 1)[0]
            name = plain(head.split()[1])
            members = []
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                member = (plain(owner), plain(pin))
                members.append(member)
                self.net_of[member] = name
            self.nets[name] = members
        self.special = section(text, "SPECIALNETS")

    def core(self):
        if not self.rows:
            raise CheckFailed("the layout has no rows")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows))


def find_macro(layout, level):
    found = [name for name, component in layout.components.items()
             if component["class"] == "BLOCK" and re.search(rf"(^|[./]){re.escape(level)}([./]|$)", name)]
    if len(found) != 1:
        raise CheckFailed(f"expected one macro under {level}, found {len(found)}")
    return layout.components[found[0]]


def bus_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Pick the floorplan of the grade that the Makefile exports
def floorplan_name():
    grade = os.environ.get("GRADE")
    configuration = os.environ.get("CONFIG_NAME")
    if grade:
        if grade not in GRADES:
            raise CheckFailed(f"no floorplan for GRADE={grade}")
        return GRADES[grade]
    if configuration:
        if configuration not in CONFIGURATIONS:
            raise CheckFailed(f"no floorplan for CONFIG_NAME={configuration}")
        return CONFIGURATIONS[configuration]
    return "block"


class Checker:
    def __init__(self, layout, macros, site, settings, floorplan_report, floorplan="block"):
        self.layout = layout
        self.macros = macros
        self.site = site
        self.settings = settings
        self.floorplan_report = floorplan_report
        self.floorplan = floorplan
        self.plan = FLOORPLANS[floorplan]
        self.results = []

    def record(self, name, ok, text):
        self.results.append((name, ok))
        print(f"check {name}: {text}: {'pass' if ok else 'FAIL'}", flush=True)

    def run(self, name, function):
        try:
            function()
        except CheckFailed as error:
            self.record(name, False, str(error))

    def corridor(self):
        south, north = self.plan["corridor"]
        return find_macro(self.layout, south)["box"][3], find_macro(self.layout, north)["box"][1]

    def check_outline(self):
        die = self.layout.die
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = width / height
        target = self.settings["aspect_target"]
        self.record("outline", abs(aspect - target) <= 0.005 * target,
                    f"die {width:.2f} x {height:.2f} um, aspect {aspect:.4f} against {target}")
        if self.plan["limits"] is None:
            return

        # Hold the die area to the outline goal of the limits
        limits = tomllib.loads((ROOT / self.plan["limits"]).read_text())
        goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
        if len(goals) != 1 or "min" not in goals[0] or "max" not in goals[0]:
            raise CheckFailed(f"{self.plan['limits']} gives no die_area_um2 goal with min and max")
        low, high = goals[0]["min"], goals[0]["max"]
        area = width * height
        self.record("outline goal", low <= area <= high,
                    f"die area {area:,.0f} um2 against {low:,} to {high:,} um2")

    def check_utilization(self):
        core = self.layout.core()
        core_area = (core[2] - core[0]) * (core[3] + self.site[1] - core[1])
        cell_area = 0.0
        macro_area = 0.0
        for component in self.layout.components.values():
            box = component["box"]
            area = (box[2] - box[0]) * (box[3] - box[1])
            if component["class"] == "BLOCK":
                macro_area += area
            elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                cell_area += area
        placed = (cell_area + macro_area) / core_area
        ceiling = self.settings["util_placed_max"]
        self.record("placed utilization", placed <= ceiling,
                    f"{100 * placed:.1f}% of {core_area / 1e6:.3f} mm2 (cells {cell_area / 1e6:.3f}, "
                    f"macros {macro_area / 1e6:.3f}), ceiling {100 * ceiling:.0f}%")
        if self.floorplan_report is None:
            self.record("starting utilization", False, "no floorplan report to read")
            return
        figures = dict(line.split(None, 1) for line in Path(self.floorplan_report).read_text().splitlines()
                       if line and not line.startswith("macro"))
        starting = float(figures["utilization"])
        target = self.settings["util_target"]
        short = figures.get("outline_short", "0").strip() == "1"
        columns = "bank column" if self.floorplan == "block" else "macro columns"
        self.record("starting utilization", abs(starting - target) <= 0.01 and not short,
                    f"{100 * starting:.1f}% from the synthesized area against {100 * target:.0f}%"
                    + (f", raised because the {columns} did not fit" if short else ""))

    def check_macros(self):
        die = self.layout.die
        core = self.layout.core()
        margin = self.settings["macro_edge_margin"]
        placed = []
        for level, orient in self.plan["macros"]:
            component = find_macro(self.layout, level)
            box = component["box"]
            placed.append(box)
            edge = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
            on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in box[:2])
            steps = ((box[0] - core[0]) / self.site[0], (box[1] - core[1]) / self.site[1])
            on_sites = all(abs(step - round(step)) < 1e-6 for step in steps)
            self.record(f"macro {level}", component["orient"] == orient and edge >= margin - 1e-6 and on_grid and on_sites,
                        f"{component['orient']} (wanted {orient}) at ({box[0]:.2f}, {box[1]:.2f}), "
                        f"{edge:.2f} um from the edge, grid {'yes' if on_grid else 'no'}, sites {'yes' if on_sites else 'no'}")
        clashes = sum(overlaps(a, b) for index, a in enumerate(placed) for b in placed[index + 1:])
        self.record("macro overlap", clashes == 0, f"{clashes} overlapping pairs")

    def check_column(self):
        boxes = [find_macro(self.layout, level)["box"] for level, _ in BANKS]
        halo = self.settings["macro_halo"]
        stacked = all(upper[1] > lower[3] for upper, lower in zip(boxes, boxes[1:]))
        channel_a = boxes[0][1] - boxes[1][3]
        corridor = boxes[1][1] - boxes[2][3]
        channel_b = boxes[2][1] - boxes[3][3]
        channel_min = self.settings["channel_min_clear"] + 2 * halo
        ok = stacked and min(channel_a, channel_b) >= channel_min - 1e-6 \
            and corridor >= self.settings["corridor_height"] - 1e-6
        self.record("bank column", ok, f"channel A {channel_a:.2f} um, corridor {corridor:.2f} um, "
                    f"channel B {channel_b:.2f} um (channels at least {channel_min:.0f}, "
                    f"corridor at least {self.settings['corridor_height']:.0f})")
        low, high = self.corridor()
        west = max(box[2] for box in boxes)
        lines = [find_macro(self.layout, level)["box"] for level, _ in LINES]
        catalog = find_macro(self.layout, CATALOG[0])["box"]
        east_ok = all(box[0] > west and box[1] >= high for box in lines) and catalog[0] > west and catalog[3] <= low
        self.record("east macros", east_ok, "line buffers north of the corridor and catalog south of it, "
                    "both east of the column")
        inside = [box for box in [self.layout.components[name]["box"] for name in self.layout.components
                                  if self.layout.components[name]["class"] == "BLOCK"]
                  if box[1] < high and box[3] > low]
        self.record("corridor band", not inside, f"{len(inside)} macros between {low:.2f} and {high:.2f} um")

    def check_columns(self):
        layout = self.layout
        halo = self.settings["macro_halo"]
        clear_min = self.settings["channel_min_clear"]
        die = layout.die

        def box(level):
            return find_macro(layout, level)["box"]

        def edge(level):
            component = find_macro(layout, level)
            return pin_edge(self.macros[component["master"]], component["orient"])

        # Count the macros and keep their halos apart
        blocks = {name: component["box"] for name, component in layout.components.items()
                  if component["class"] == "BLOCK"}
        wanted = len(self.plan["macros"])
        self.record("macro count", len(blocks) == wanted, f"{len(blocks)} macros (wanted {wanted})")
        names = sorted(blocks)
        close = []
        for index, name in enumerate(names):
            for other in names[index + 1:]:
                a, b = blocks[name], blocks[other]
                apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                if apart < 2 * halo - 1e-6:
                    close.append(f"{plain(name)} and {plain(other)} {apart:.2f} um apart")
        self.record("macro spacing", not close, f"{len(close)} pairs closer than two halos ({2 * halo:.0f} um)"
                    + (f", such as {close[0]}" if close else ""))

        # Check each bank's facing pair and its channel
        for bank in SPLIT_BANKS:
            low, high = box(f"{bank}.u_macro_low"), box(f"{bank}.u_macro_high")
            clear = high[1] - low[3] - 2 * halo
            ok = abs(low[0] - high[0]) < 1e-6 and clear >= clear_min - 1e-6
            self.record(f"{bank} pair", ok, f"low half at ({low[0]:.2f}, {low[1]:.2f}), high half at "
                        f"({high[0]:.2f}, {high[1]:.2f}), channel {clear:.2f} um clear of the halos "
                        f"(at least {clear_min:.0f})")

        # Stack each column from south to north
        # A pin edge needs a channel of the clear width in front of it, the line buffers' facing pair needs
        # the line gap, and macros back to back need two halos. The corridor band lies at the same height
        # in both columns.
        south, north = self.corridor()
        middle = (die[0] + die[2]) / 2.0
        for column, levels in (("west", WEST_COLUMN), ("east", EAST_COLUMN)):
            problems = []
            macros = [level for level in levels if level != "corridor"]
            boxes = {level: box(level) for level in macros}
            sides = [level for level in macros
                     if not (boxes[level][2] < middle if column == "west" else boxes[level][0] > middle)]
            if sides:
                problems.append(f"{sides[0]} is not in the {column} column")
            for lower, upper in zip(levels, levels[1:]):
                if "corridor" in (lower, upper):
                    continue
                gap = boxes[upper][1] - boxes[lower][3]
                facing = [edge(lower) == "north", edge(upper) == "south"]
                if all(facing) and lower.startswith("u_line") and upper.startswith("u_line"):
                    need, rule = self.settings["line_gap_min"], "the line gap"
                elif any(facing):
                    need, rule = clear_min + 2 * halo, "a channel"
                else:
                    need, rule = 2 * halo, "two halos"
                if gap < need - 1e-6:
                    problems.append(f"{lower} and {upper} {gap:.2f} um apart, under {rule} ({need:.0f} um)")
            at = levels.index("corridor")
            below, above = boxes[levels[at - 1]], boxes[levels[at + 1]]
            if below[3] > south + 1e-6 or above[1] < north - 1e-6:
                problems.append(f"the corridor runs from {below[3]:.2f} to {above[1]:.2f} um, "
                                f"the west column's from {south:.2f} to {north:.2f} um")
            self.record(f"{column} column", not problems, f"{len(macros)} macros from {macros[0]} north to "
                        f"{macros[-1]}, the corridor after {levels[at - 1]}" + (f"; {problems[0]}" if problems else ""))

        # Turn every pin edge to a channel
        # A pin edge must face the next macro of its column, never the corridor band or the die edge, and a
        # bank half must face the other half of its bank. The edge is found from the LEF's pin shapes and
        # the placed orientation, so a macro mirrored or rotated in place is seen.
        turned = []
        for levels in (WEST_COLUMN, EAST_COLUMN):
            for index, level in enumerate(levels):
                if level == "corridor":
                    continue
                side = edge(level)
                step = {"north": 1, "south": -1}.get(side)
                if step is None:
                    turned.append(f"{level} has its pins on the {side}")
                    continue
                neighbour = levels[index + step] if 0 <= index + step < len(levels) else "die edge"
                partner = level.replace("low", "high") if level.endswith("low") else level.replace("high", "low")
                if neighbour in ("corridor", "die edge"):
                    turned.append(f"{level} turns its pins {side} to the {neighbour}")
                elif level.startswith("u_bank") and neighbour != partner:
                    turned.append(f"{level} turns its pins {side} to {neighbour}, not to {partner}")
        self.record("pin edges", not turned, f"{len(turned)} macros with their pins away from a channel"
                    + (f", such as {turned[0]}" if turned else ""))

        # Keep the corridor band clear in both columns
        clear = north - south - 2 * halo
        self.record("corridor height", clear >= self.settings["corridor_height"] - 1e-6,
                    f"{clear:.2f} um clear of the halos from {south + halo:.2f} to {north - halo:.2f} um "
                    f"(at least {self.settings['corridor_height']:.0f})")
        inside = [plain(name) for name, item in blocks.items() if item[1] < north and item[3] > south]
        self.record("corridor band", not inside, f"{len(inside)} macros between {south:.2f} and {north:.2f} um"
                    + (f", such as {inside[0]}" if inside else ""))

        # Keep the line buffers' facing pair apart
        line0, line1 = box(LINES[0][0]), box(LINES[1][0])
        gap = line0[1] - line1[3]
        self.record("line buffer pair", gap >= self.settings["line_gap_min"] - 1e-6,
                    f"{gap:.2f} um between u_line1 and u_line0 (at least {self.settings['line_gap_min']:.0f})")

    def check_keepouts(self):
        halo = self.settings["macro_halo"]
        blocks = [component["box"] for component in self.layout.components.values() if component["class"] == "BLOCK"]
        zones = [grow(box, halo - 1e-3) for box in blocks]
        intruders = [name for name, component in self.layout.components.items()
                     if component["class"] != "BLOCK" and any(overlaps(component["box"], zone) for zone in zones)]
        self.record("halo cells", not intruders,
                    f"{len(intruders)} cells within {halo:.0f} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))
        rows = [row for row in self.layout.rows
                if any(overlaps((row[0], row[1], row[2], row[1] + self.site[1]), zone) for zone in zones)]
        self.record("halo rows", not rows, f"{len(rows)} rows within the halos")

    def check_pins(self):
        pins = self.layout.pins
        die = self.layout.die
        low, high = self.corridor()

        def side(name):
            pin = pins[name]
            if pin["centre"] is None:
                return None
            x, y = pin["centre"]
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            return min(distances, key=distances.get)

        rules = [
            (r"evt_", "west"), (r"mmw_in\[", "west"), (r"mmw_out\[", "east"), (r"alert_", "east"),
            (r"ring_", "north"), (r"clk$", "south"), (r"rst_n$", "south"), (r"scan_", "south"),
        ]
        misplaced = []
        for name in pins:
            if name in ("VDD", "VSS"):
                continue
            wanted = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
            if wanted is None or side(name) != wanted:
                misplaced.append(f"{name} ({side(name)}, wanted {wanted})")
        self.record("pin sides", not misplaced, f"{len(misplaced)} pins on a wrong edge"
                    + (f", such as {misplaced[0]}" if misplaced else ""))

        events = [pins[name]["centre"][1] for name in pins if name.startswith("evt_") and pins[name]["centre"]]
        self.record("event pins", bool(events) and min(events) >= low and max(events) <= high,
                    f"{len(events)} pins from {min(events, default=0):.2f} to {max(events, default=0):.2f} um "
                    f"in the corridor {low:.2f} to {high:.2f} um")

        self.check_bus(pins, low, high)

        # The alerts stand just above the macro in the south-east corner, below the bus
        corner_name = self.plan["alerts_above"]
        corner = find_macro(self.layout, corner_name)["box"]
        alerts = [pins[name]["centre"][1] for name in pins if name.startswith("alert_") and pins[name]["centre"]]
        bus = [pins[name]["centre"][1] for name in pins if name.startswith("mmw_out[") and pins[name]["centre"]]
        near = bool(alerts) and min(alerts) >= corner[3] and max(alerts) <= corner[3] + 100.0 \
            and max(alerts) < min(bus, default=0)
        self.record("alert pins", near, f"{len(alerts)} pins from {min(alerts, default=0):.2f} to "
                    f"{max(alerts, default=0):.2f} um, {corner_name} top at {corner[3]:.2f} um, "
                    f"bus from {min(bus, default=0):.2f} um")

    def check_bus(self, pins, low, high):
        pitch = self.settings["bus_pin_pitch"]
        layer = self.settings["pin_layer"]
        inputs = {bus_index(name): pins[name] for name in pins if name.startswith("mmw_in[")}
        outputs = {bus_index(name): pins[name] for name in pins if name.startswith("mmw_out[")}
        problems = []
        if sorted(inputs) != list(range(136)) or sorted(outputs) != list(range(136)):
            problems.append(f"{len(inputs)} inputs and {len(outputs)} outputs instead of 136 each")
        else:
            for bit in range(136):
                y_in, y_out = inputs[bit]["centre"][1], outputs[bit]["centre"][1]
                if abs(y_in - y_out) > 1e-6:
                    problems.append(f"bit {bit} at {y_in:.2f} west and {y_out:.2f} east")
                if bit > 0:
                    step = y_in - inputs[bit - 1]["centre"][1]
                    if abs(step - pitch) > 1e-6:
                        problems.append(f"bit {bit} is {step:.2f} um above bit {bit - 1}")
            layers = {pin["layer"] for pin in list(inputs.values()) + list(outputs.values())}
            if layers != {layer}:
                problems.append(f"layers {sorted(layers)} instead of {layer}")
            span = [inputs[0]["centre"][1], inputs[135]["centre"][1]]
            if min(span) < low or max(span) > high:
                problems.append(f"bits span {min(span):.2f} to {max(span):.2f} um outside the corridor")
        self.record("bus pin order", not problems,
                    "bit i level on both edges, bit 135 north, "
                    f"{pitch} um pitch on {layer}" + (f"; {len(problems)} faults, first {problems[0]}" if problems else ""))

    def check_layers(self):
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
        low, high = self.settings["signal_layer_min"], self.settings["signal_layer_max"]
        ok = low in order and high in order and order.index(low) <= order.index(high)
        self.record("signal layers", ok, f"{low} to {high} within Metal1 to Metal5")
        used = set()
        for forbidden in str(self.settings["forbidden_layers"]).split():
            via = forbidden.replace("Metal", "Via")
            if re.search(rf"\b({forbidden}|{via})\b", self.layout.text):
                used.add(forbidden)
        self.record("top layer", not used, f"shapes on {sorted(used)}" if used else "nothing on TopMetal2")
        pin_layers = {pin["layer"] for name, pin in self.layout.pins.items() if name not in ("VDD", "VSS")}
        allowed = set(order[order.index(low):order.index(high) + 1]) if ok else set()
        self.record("pin layers", pin_layers <= allowed, f"signal pins on {sorted(pin_layers)}")
        corridor_low, corridor_high = self.corridor()
        crossing = 0
        for layer, width, y1, y2 in re.findall(r"(?:ROUTED|NEW)\s+(Metal5)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*\S+\s+(\S+)\s*\)\s*\(\s*\S+\s+(\S+)\s*\)",
                                               self.layout.special):
            if y2 != "*" and y2 != y1:
                continue
            centre = int(y1) / self.layout.scale
            half = int(width) / self.layout.scale / 2
            if centre + half > corridor_low and centre - half < corridor_high:
                crossing += 1
        self.record("corridor straps", crossing == 0, f"{crossing} Metal5 straps in the corridor band")

    def check_bus_stages(self):
        reach = self.settings["bus_stage_reach"]
        die = self.layout.die
        for level, edge in (("u_bus_west", "west"), ("u_bus_east", "east")):
            boxes = [component["box"] for name, component in self.layout.components.items()
                     if re.match(rf"{level}[./]", name)]
            if not boxes:
                self.record(f"bus stage {level}", False, "no cells")
                continue
            farthest = max(box[2] - die[0] for box in boxes) if edge == "west" else max(die[2] - box[0] for box in boxes)
            self.record(f"bus stage {level}", farthest <= reach,
                        f"{len(boxes)} cells, farthest {farthest:.1f} um from the {edge} edge (limit {reach:.0f})")

    def trace_clock(self, net, seen=0):
        if seen > 64:
            raise CheckFailed(f"clock net {net} loops")
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN" and self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                return pin
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                continue
            master = self.layout.components[owner]["master"]
            if self.macros[master]["pins"].get(pin) != "OUTPUT":
                continue
            if "lgcp" in master:
                return self.trace_clock(self.layout.net_of[(owner, "CLK")], seen + 1)
            if "_buf_" in master or "_inv_" in master:
                return self.trace_clock(self.layout.net_of[(owner, "A")], seen + 1)
            raise CheckFailed(f"clock net {net} is driven by {master}")
        raise CheckFailed(f"clock net {net} has no driver")

    def driver(self, net):
        for owner, pin in self.layout.nets.get(net, []):
            if owner != "PIN" and self.macros[self.layout.components[owner]["master"]]["pins"].get(pin) == "OUTPUT":
                return owner
        return None

    # Find the next scan input or the scan output behind a net and its buffers
    def next_in_chain(self, net, flops, scan_out):
        layout = self.layout
        pending = [net]
        seen = set()
        found = []
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in layout.nets.get(net, []):
                if owner == "PIN":
                    if pin == scan_out:
                        found.append("end")
                    continue
                master = layout.components[owner]["master"]
                if owner in flops and pin == "SCD":
                    found.append(owner)
                elif ("_buf_" in master or "dlygate" in master) and pin == "A":
                    pending.append(layout.net_of.get((owner, "X")))
        return found[0] if len(found) == 1 else None

    def check_scan(self):
        layout = self.layout
        flops = {name for name, component in layout.components.items() if component["master"].startswith("sg13g2_sdf")}
        domains = {name: self.trace_clock(layout.net_of[(name, "CLK")]) for name in flops}
        chains = []
        chained = set()
        index = 0
        while f"scan_in[{index}]" in layout.pins:
            net = layout.net_of.get(("PIN", f"scan_in[{index}]"))
            members = []
            while True:
                found = self.next_in_chain(net, flops, f"scan_out[{index}]")
                if found is None:
                    raise CheckFailed(f"chain {index} stops after {len(members)} flops")
                if found == "end":
                    break
                members.append(found)
                net = layout.net_of.get((found, "Q"))
            chains.append(members)
            chained.update(members)
            index += 1

        wanted = int(self.settings["scan_chains_core"] + self.settings["scan_chains_ring"])
        self.record("scan chain count", len(chains) == wanted, f"{len(chains)} chains (wanted {wanted})")
        core_count = int(self.settings["scan_chains_core"])
        lengths = [len(chain) for chain in chains[:core_count]]
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 100.0
        self.record("scan balance", spread <= self.settings["scan_balance_pct"],
                    f"core chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                    f"spread {spread:.1f}% (limit {self.settings['scan_balance_pct']:.0f}%)")
        self.record("scan coverage", chained == flops, f"{len(chained)} of {len(flops)} scan flops in chains")

        mixed = []
        for number, chain in enumerate(chains):
            wanted_clock = CORE_CLOCK if number < core_count else RING_CLOCK
            clocks = {domains[name] for name in chain}
            if clocks != {wanted_clock}:
                mixed.append(f"chain {number} on {sorted(clocks)}")
        self.record("scan clocks", not mixed, f"chains 0 to {core_count - 1} on {CORE_CLOCK}, the rest on {RING_CLOCK}"
                    + (f"; {mixed[0]}" if mixed else ""))

        first_stage_ends = []
        for number, chain in enumerate(chains):
            if not chain:
                continue
            last = chain[-1]
            source = self.driver(layout.net_of.get((last, "D")))
            if source is None:
                continue
            master = layout.components[source]["master"]
            # Count a tie-fed flop as a first stage only where its output feeds one flop alone, as in a
            # reset synchronizer; a constant bit of a datapath register feeds logic.
            loads = [member for member in layout.nets.get(layout.net_of.get((last, "Q")), [])
                     if member[0] != "PIN" and member[0] != last
                     and self.macros[layout.components[member[0]]["master"]]["pins"].get(member[1]) == "INPUT"]
            synchronizer_like = len(loads) == 1 and loads[0][0] in flops and loads[0][1] == "D"
            if (master.startswith("sg13g2_tie") and synchronizer_like) or (
                    source in flops and domains[source] != domains[last]):
                first_stage_ends.append(f"chain {number} ends on {last}")
        self.record("scan chain ends", not first_stage_ends, "no chain ends on a synchronizer's first stage"
                    + (f"; {first_stage_ends[0]}" if first_stage_ends else ""))

    def check_all(self):
        columns = ("bank column", self.check_column) if self.floorplan == "block" \
            else ("macro columns", self.check_columns)
        for name, function in [
            ("outline", self.check_outline), ("utilization", self.check_utilization),
            ("macros", self.check_macros), columns,
            ("keep-outs", self.check_keepouts), ("pins", self.check_pins),
            ("layers", self.check_layers), ("bus stages", self.check_bus_stages),
            ("scan", self.check_scan),
        ]:
            self.run(name, function)


def lef_paths(self_test=False):
    paths = [os.environ.get("TECH_LEF"), os.environ.get("SC_LEF")] + os.environ.get("ADDITIONAL_LEFS", "").split()
    missing = [path for path in paths if not path or not Path(path).exists()]
    if missing:
        raise CheckFailed("set TECH_LEF, SC_LEF and ADDITIONAL_LEFS to the layout's LEF files")

    # Add the macros of the other floorplan's cases from the same kit folder
    if self_test:
        folder = Path(paths[1]).parent
        known = {Path(path).stem for path in paths}
        extra = [folder / f"{name}.lef" for name in CASE_MACROS if name not in known]
        missing = [str(path) for path in extra if not path.exists()]
        if missing:
            raise CheckFailed(f"missing {missing[0]}")
        paths += [str(path) for path in extra]
    return paths


def summary(results):
    failed = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return failed


# Each case holds only pins and macros, so only the pin and macro checks run on it. A case of the
# derivative also runs its column checks, and its good case must pass every check that runs.
SELF_TEST_CASES = [
    ("floorplan_pins.def", "block", "bus pin order", True),
    ("floorplan_bus_swapped.def", "block", "bus pin order", False),
    ("floorplan_split_pins.def", "split", None, True),
    ("floorplan_split_bus_swapped.def", "split", "bus pin order", False),
    ("floorplan_split_channel_narrow.def", "split", "u_bank3 pair", False),
    ("floorplan_split_catalog_in_corridor.def", "split", "corridor band", False),
    ("floorplan_split_half_turned.def", "split", "pin edges", False),
    ("floorplan_split_catalog_turned.def", "split", "pin edges", False),
]

# Kit macros that the cases of both floorplans hold
CASE_MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def self_test(macros, site):
    outcomes = []
    settings = {floorplan: read_settings(ROOT / plan["settings"]) for floorplan, plan in FLOORPLANS.items()}
    for case, floorplan, check, expected in SELF_TEST_CASES:
        wanted = check or "every check"
        print(f"self-test: {case}, {floorplan} floorplan, expecting {wanted} to {'pass' if expected else 'fail'}",
              flush=True)
        checker = Checker(Layout(CASES / case, macros), macros, site, settings[floorplan], None, floorplan)
        checker.run("pins", checker.check_pins)
        if floorplan == "split":
            checker.run("macro columns", checker.check_columns)
        seen = [ok for name, ok in checker.results if check is None or name == check]
        if check is None:
            matched = bool(seen) and all(seen)
        else:
            matched = len(seen) == 1 and seen[0] == expected
        outcomes.append((f"self-test {case}", matched))
        print(f"self-test: {case}: {'as expected' if matched else 'NOT as expected'}", flush=True)
    return summary(outcomes)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", help="placed DEF (default: RESULTS_DIR/3_place.def)")
    parser.add_argument("--floorplan-report", help="floorplan figures (default: REPORTS_DIR/2_1_floorplan.rpt)")
    parser.add_argument("--self-test", action="store_true", help="run the check on the cases in tests/cases")
    arguments = parser.parse_args()

    try:
        macros, site = read_lef(lef_paths(arguments.self_test))
        if arguments.self_test:
            return 1 if self_test(macros, site) else 0
        floorplan = floorplan_name()
        settings = read_settings(ROOT / FLOORPLANS[floorplan]["settings"])
        results = os.environ.get("RESULTS_DIR", "build/pembina_tde")
        reports = os.environ.get("REPORTS_DIR", f"{results}/reports")
        def_file = arguments.def_file or f"{results}/3_place.def"
        report = arguments.floorplan_report or f"{reports}/2_1_floorplan.rpt"
        print(f"reading {def_file} against the {floorplan} floorplan", flush=True)
        checker = Checker(Layout(def_file, macros), macros, site, settings,
                          report if Path(report).exists() else None, floorplan)
        checker.check_all()
        return 1 if summary(checker.results) else 0
    except (CheckFailed, OSError, subprocess.CalledProcessError, KeyError, ValueError) as error:
        print(f"check could not run: {error}", flush=True)
        print("0 passed, 1 failed", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
