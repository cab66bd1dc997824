#!/usr/bin/env python3
# Bad hand-off views for the view checks

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
VIEWS = ROOT / "views"
DESIGN = "pembina_tde"

# Outline of the split-bank derivative, whose abstract keeps the block's pins in its own outline
OTHER_OUTLINE = (2298.24, 1436.40)


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no pin {name} in the abstract")
    return match


def ports(block):
    return re.search(r"^    PORT\n.*?^    END\n", block, re.S | re.M).group(0)


# Swap the port shapes of two pins
def swap_pins(text, first, second):
    one, two = pin_block(text, first), pin_block(text, second)
    first_text = one.group(0).replace(ports(one.group(0)), ports(two.group(0)))
    second_text = two.group(0).replace(ports(two.group(0)), ports(one.group(0)))
    return text.replace(one.group(0), first_text).replace(two.group(0), second_text)


def with_header(text, comment, note, kind="Bad case"):
    body = text.split("\n", 1)[1] if text.startswith(comment[0]) else text
    return f"{comment[0]} {kind} made by tests/cases/view_cases.py from views/: {note}{comment[1]}\n{body}"


def write_lef_cases(folder):
    source = (VIEWS / f"{DESIGN}.lef").read_text()
    comment = ("#", "")
    cases = {}

    # Swap two bus pins on the west edge only
    cases["bus_swapped.lef"] = (swap_pins(source, "mmw_in[3]", "mmw_in[4]"),
                                "mmw_in[3] and mmw_in[4] swapped")

    # Swap the same bits on both edges, so that only the table disagrees
    text = swap_pins(swap_pins(source, "mmw_in[40]", "mmw_in[41]"), "mmw_out[40]", "mmw_out[41]")
    cases["bus_swapped_both_edges.lef"] = (text, "bits 40 and 41 swapped on both edges")

    # Move a ring pin onto the south edge
    ring = pin_block(source, "ring_in_valid").group(0)
    south = ring
    for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", ring):
        x0, y0, x1, y1 = (float(value) for value in rect)
        height = y1 - y0
        south = south.replace(f"{rect[0]} {rect[1]} {rect[2]} {rect[3]}", f"{x0:g} 0 {x1:g} {height:g}")
    cases["ring_on_south.lef"] = (source.replace(ring, south), "ring_in_valid moved to the south edge")

    # Add a TopMetal2 strap to the VDD pin
    vdd = pin_block(source, "VDD").group(0)
    strap = vdd.replace("    END\n", "      LAYER TopMetal2 ;\n        RECT  100 11.12 110 1357.24 ;\n    END\n", 1)
    cases["supply_on_topmetal2.lef"] = (source.replace(vdd, strap), "VDD strap added on TopMetal2")

    for name, (text, note) in cases.items():
        if text == source:
            raise SystemExit(f"case {name} left the abstract unchanged")
        (folder / name).write_text(with_header(text, comment, note))
        print(f"wrote {folder / name}: {note}")


# Stretch the abstract and its bus table to another outline
# Every shape scales with the outline, so each pin keeps its edge, its place in the order along the edge
# and its layer.
def stretch_lef(text, size):
    old = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    scale_x, scale_y = size[0] / float(old.group(1)), size[1] / float(old.group(2))

    def rect(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1 * scale_x:.6f} {y1 * scale_y:.6f} {x2 * scale_x:.6f} {y2 * scale_y:.6f} ;"

    text = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", rect, text)
    return text.replace(old.group(0), f"  SIZE {size[0]} BY {size[1]} ;"), scale_x, scale_y


def stretch_table(text, scale_x, scale_y):
    lines = []
    for line in text.splitlines():
        fields = line.split(",")
        if line.startswith("#") or fields[0] == "bit":
            lines.append(line)
            continue
        west_x, west_y, east_x, east_y = (float(value) for value in fields[1:5])
        lines.append(",".join([fields[0], f"{west_x * scale_x:.6f}", f"{west_y * scale_y:.6f}",
                               f"{east_x * scale_x:.6f}", f"{east_y * scale_y:.6f}", fields[5]]))
    return "\n".join(lines) + "\n"


# Move one pin's shapes to another layer
def relayer_pin(text, name, layer):
    block = pin_block(text, name).group(0)
    return text.replace(block, re.sub(r"(^      LAYER )\S+( ;)", rf"\g<1>{layer}\g<2>", block, flags=re.M))


def write_same_pins_cases(folder):
    source = (VIEWS / f"{DESIGN}.lef").read_text()
    comment = ("#", "")
    stretched, scale_x, scale_y = stretch_lef(source, OTHER_OUTLINE)
    outline = f"stretched to {OTHER_OUTLINE[0]} x {OTHER_OUTLINE[1]} um"
    (folder / "outline_other.lef").write_text(with_header(stretched, comment, outline, "Case"))
    table = stretch_table((VIEWS / f"{DESIGN}_bus_pins.csv").read_text(), scale_x, scale_y)
    (folder / "outline_other_bus_pins.csv").write_text(table)
    print(f"wrote {folder / 'outline_other.lef'} and its bus pin order: {outline}")
    cases = {}

    # Swap two event pins along the west edge
    cases["outline_other_pins_swapped.lef"] = (swap_pins(stretched, "evt_valid", "evt_ready"),
                                               "evt_valid and evt_ready swapped")

    # Move a ring pin onto the south edge
    ring = pin_block(stretched, "ring_in_valid").group(0)
    south = ring
    for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", ring):
        x0, y0, x1, y1 = (float(value) for value in rect)
        south = south.replace(f"{rect[0]} {rect[1]} {rect[2]} {rect[3]}", f"{x0:.6f} 0 {x1:.6f} {y1 - y0:.6f}")
    cases["outline_other_ring_on_south.lef"] = (stretched.replace(ring, south), "ring_in_valid moved to the south edge")

    # Put a ring pin on Metal3
    cases["outline_other_ring_on_metal3.lef"] = (relayer_pin(stretched, "ring_out_valid", "Metal3"),
                                                 "ring_out_valid moved to Metal3")

    for name, (text, note) in cases.items():
        if text == stretched:
            raise SystemExit(f"case {name} left the abstract unchanged")
        (folder / name).write_text(with_header(text, comment, f"{outline}, {note}"))
        print(f"wrote {folder / name}: {note}")


# Find a pin group of the Liberty cell and the timing groups inside it
def liberty_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise SystemExit("unbalanced braces in the Liberty model")


def timing_groups(text, pin):
    match = re.search(rf'^\s*pin\("{re.escape(pin)}"\)', text, re.M)
    if not match:
        raise SystemExit(f"no pin {pin} in the Liberty model")
    begin, end = liberty_group(text, match.start())
    groups = []
    for timing in re.finditer(r"^\s*timing\(\)", text[begin:end], re.M):
        start, stop = liberty_group(text, begin + timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", text[start:stop]).group(1)
        groups.append((start, stop, kind))
    return groups


def scale_values(block, factor):
    def scale(match):
        numbers = [f"{float(value) * factor:.5f}" for value in match.group(1).split(",")]
        return f'"{",".join(numbers)}"'
    return re.sub(r'"([-\d.,e]+)"', scale, block)


def write_liberty_cases(folder):
    source = (VIEWS / f"{DESIGN}_slow.lib").read_text()
    comment = ("/*", " */")
    cases = {}

    # Remove the setup arc of one bus input
    groups = [group for group in timing_groups(source, "mmw_in[5]") if group[2] == "setup_rising"]
    if len(groups) != 1:
        raise SystemExit(f"mmw_in[5] has {len(groups)} setup arcs")
    start, stop, _ = groups[0]
    cases["arc_removed.lib"] = (source[:start] + source[stop:], "setup arc of mmw_in[5] removed")

    # Make the clock-to-output arcs of one alert output 10% faster
    text = source
    for start, stop, kind in reversed(timing_groups(source, "alert_valid")):
        if kind == "rising_edge":
            block = text[start:stop]
            faster = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()(.*?)(\);)",
                            lambda match: match.group(1) + scale_values(match.group(2), 0.9) + match.group(3),
                            block, flags=re.S)
            text = text[:start] + faster + text[stop:]
    cases["arc_faster.lib"] = (text, "clock-to-output arcs of alert_valid 10% faster")

    for name, (text, note) in cases.items():
        if text == source:
            raise SystemExit(f"case {name} left the model unchanged")
        (folder / name).write_text(with_header(text, comment, note))
        print(f"wrote {folder / name}: {note}")


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of the committed abstract or Liberty model.")
    parser.add_argument("view", choices=["lef", "liberty", "same-pins"])
    parser.add_argument("folder", help="folder to write the cases into")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    if arguments.view == "lef":
        write_lef_cases(folder)
    elif arguments.view == "same-pins":
        write_same_pins_cases(folder)
    else:
        write_liberty_cases(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
