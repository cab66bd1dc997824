#!/usr/bin/env python3
# Split bank RTL against release 1.4

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "checks"))
from netlist import Netlist, NetlistError  # noqa: E402
from release_compare import state_points  # noqa: E402


class CompareError(Exception):
    pass


# List the RTL of a design file without the file that declares the box
def sources(arguments):
    files = json.loads(Path(arguments.design).read_text())["files"]
    declaring = [name for name in files
                 if any(line.startswith(f"module {arguments.box} ") or line.startswith(f"module {arguments.box}(")
                        for line in Path(name).read_text().splitlines())]
    if len(declaring) != 1:
        raise CompareError(f"{arguments.design}: {len(declaring)} files declare {arguments.box}, not one")
    replacements = dict(pair.split("=", 1) for pair in arguments.replace)
    for old in replacements:
        if old not in files:
            raise CompareError(f"{arguments.design} does not list {old}")
    print(" ".join(replacements.get(name, name) for name in files if name != declaring[0]))
    return True


# Input pins of every instance of the box
def box_pins(path, box):
    netlist = Netlist(path)
    pins = {}
    for instance in netlist.instances.values():
        if instance.master != box:
            continue
        pins[instance.name] = sorted(
            f"{instance.name}.{pin}[{index}]" if len(bits) > 1 else f"{instance.name}.{pin}"
            for pin, bits in instance.pins.items() if pin != "rdata" for index in range(len(bits)))
    return pins


def prepare(arguments):
    new_registers, new_pins = state_points(arguments.new)
    old_registers, old_pins = state_points(arguments.old)

    # Pair every register and every box pin by name
    for kind, new, old in (("register", set(new_registers), set(old_registers)), ("box pin", new_pins, old_pins)):
        for name in sorted(new - old):
            print(f"{kind} {name} only in the split bank netlist")
        for name in sorted(old - new):
            print(f"{kind} {name} only in the release 1.4 netlist")
        if new != old:
            raise CompareError(f"the two netlists hold different {kind}s")

    # Find the bank wrappers and their input pins
    new_banks = box_pins(arguments.new, arguments.box)
    old_banks = box_pins(arguments.old, arguments.box)
    if new_banks != old_banks:
        raise CompareError(f"the instances of {arguments.box} or their pins differ")
    if len(new_banks) != arguments.instances:
        raise CompareError(f"{len(new_banks)} instances of {arguments.box}, not {arguments.instances}")
    wrapper_pins = sorted(pin for pins in new_banks.values() for pin in pins)
    for instance, pins in sorted(new_banks.items()):
        print(f"  {instance}: {len(pins)} input pins")

    # Write the pair and the points that the comparison must cover
    folder = Path(arguments.out)
    (folder / "in").mkdir(parents=True, exist_ok=True)
    (folder / "in" / "golden.v").write_text(Path(arguments.new).read_text())
    (folder / "in" / "candidate.v").write_text(Path(arguments.old).read_text())
    record = {"registers": sorted(new_registers), "box_pins": sorted(new_pins), "wrapper_pins": wrapper_pins}
    (folder / "points_expected.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"{len(new_registers)} registers and clock gates, {len(new_pins)} box input pins, "
          f"{len(wrapper_pins)} of them on the bank wrappers")
    print(f"wrote {folder / 'in'}")
    return True


# Judge the comparison
def check(arguments):
    folder = Path(arguments.folder)
    expected = json.loads((folder / "points_expected.json").read_text())
    results = json.loads((folder / "points.json").read_text())
    boxes = json.loads((folder / "box_pins.json").read_text())
    if results.get("status") != "decided":
        print(f"the comparison did not decide every point: {results.get('status')}")
        return False

    # Require every box pin among the compared points
    compared_pins = boxes.get("box_pins_compared")
    print(f"{results['compared']} points compared, {compared_pins} of them box input pins, "
          f"{len(expected['box_pins'])} box input pins in the netlists")
    if compared_pins != len(expected["box_pins"]):
        print("not every box input pin was compared")
        return False

    # List the bank wrappers among the compared boxes
    for instance in sorted({pin.rsplit(".", 1)[0] for pin in expected["wrapper_pins"]}):
        count = sum(pin.startswith(instance + ".") for pin in expected["wrapper_pins"])
        print(f"  {instance}: {count} input pins compared")

    # Compare the differing points with the planted fault
    differing = sorted(results["differing"])
    for point in differing:
        print(f"differs: {point}")
    wanted = sorted(arguments.expect_differing)
    if wanted:
        ok = differing == wanted
        print(f"planted fault: {'found' if ok else 'NOT found as expected'} ({', '.join(wanted)})")
        return ok
    ok = not differing
    print(f"every register, output and bank wrapper input pin equal: {'pass' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Compare two netlists with the bank wrappers as black boxes.")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("sources", help="list a design file's RTL without the file that declares the box")
    step.add_argument("--design", required=True)
    step.add_argument("--box", required=True)
    step.add_argument("--replace", action="append", default=[], help="OLD=NEW, a file listed in place of another")
    step = steps.add_parser("prepare", help="pair the registers and box pins of two netlists")
    step.add_argument("--new", required=True, help="netlist of the split bank RTL")
    step.add_argument("--old", required=True, help="netlist of the release 1.4 RTL")
    step.add_argument("--box", required=True)
    step.add_argument("--instances", type=int, required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("check", help="judge the comparison")
    step.add_argument("--folder", required=True)
    step.add_argument("--expect-differing", action="append", default=[], help="pass only when exactly these differ")
    arguments = parser.parse_args()
    try:
        ok = {"sources": sources, "prepare": prepare, "check": check}[arguments.step](arguments)
    except (CompareError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"check could not run: {error}", file=sys.stderr if arguments.step == "sources" else sys.stdout)
        ok = False
    if arguments.step != "sources":
        print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
