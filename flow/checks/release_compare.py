#!/usr/bin/env python3
# Changed registers between two releases

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, library_files, read_liberty  # noqa: E402


class ListError(Exception):
    pass


# Read the list of changed registers
# Each line holds a pattern and its reason. A renamed register is written NEW=OLD.
def read_list(path, extra=None):
    entries = []
    lines = Path(path).read_text().splitlines() + ([f"{extra} added by the self-test"] if extra else [])
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise ListError(f"{path}:{number}: {fields[0]} has no reason")
        pattern, reason = fields
        new, _, old = pattern.partition("=")
        if old and ("*" in new or "*" in old):
            raise ListError(f"{path}:{number}: a renamed register takes no wildcard")
        entries.append({"line": number, "pattern": new, "old": old or None, "reason": reason})
    if not entries:
        raise ListError(f"{path} names no register")
    return entries


def matcher(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def stem(instance):
    return instance.split("$", 1)[0]


# Collect registers, clock gates and macro input pins
def state_points(path):
    print(f"reading {path}", flush=True)
    netlist = Netlist(path)
    connectivity = Connectivity(netlist, read_liberty(library_files()))
    registers = {}
    pins = set()
    for instance in netlist.instances.values():
        cell = connectivity.cells.get(instance.master)
        if cell is None:
            raise NetlistError(f"{instance.master} of {instance.name} is not in Liberty")
        if cell.is_flop or cell.is_latch or cell.is_clock_gate:
            name = stem(instance.name)
            if name in registers:
                raise NetlistError(f"two cells hold register {name}")
            registers[name] = instance
        elif not instance.master.startswith("sg13g2_"):
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) != "input":
                    continue
                pins.update(f"{instance.name}.{pin}[{index}]" if len(bits) > 1 else f"{instance.name}.{pin}"
                            for index in range(len(bits)))
    print(f"  {len(registers)} registers and clock gates, {len(pins)} macro input pins", flush=True)
    return registers, pins


def escaped(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name


# Turn a register into a free input of the top
# The register's cell goes and its output net is driven from a new port of the same name on both sides.
def free_register(text, instance, port):
    start = re.search(r"\n  \S+ " + re.escape(escaped(instance.name)) + r"\s*\(", text)
    if start is None:
        raise NetlistError(f"cell {instance.name} not found in the netlist text")
    end = text.index(");", start.end()) + 2
    outputs = re.findall(r"\.(Q_N|Q)\s*\(\s*(.*?)\s*\)", text[start.end():end])
    if len(outputs) != 1 or outputs[0][0] != "Q":
        raise NetlistError(f"{instance.name} must drive exactly one Q net")
    return text[:start.start()] + f"\n  assign {outputs[0][1]} = {port};" + text[end:]


def add_ports(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise NetlistError("the netlist has no module header")
    declarations = "".join(f"\n  input {port};" for port in ports)
    text = text[:header.end(1)] + "".join(f", {port}" for port in ports) + text[header.end(1):header.end()] \
        + declarations + text[header.end():]
    return text


def rename(text, old, new):
    pattern = re.compile(re.escape("\\" + old) + r"(?=[ $])")
    if pattern.search(text) is None:
        raise NetlistError(f"{old} not found in the netlist text")
    return pattern.sub(lambda match: "\\" + new, text)


def prepare(arguments):
    entries = read_list(arguments.list)
    new_registers, new_pins = state_points(arguments.new)
    old_registers, old_pins = state_points(arguments.old)
    old_text = Path(arguments.old).read_text()
    new_text = Path(arguments.new).read_text()

    # Pair renamed registers under their new name
    renamed = {}
    for entry in entries:
        if entry["old"] is None:
            continue
        new, old = entry["pattern"], entry["old"]
        if new not in new_registers or new in old_registers or old not in old_registers or old in new_registers:
            raise ListError(f"line {entry['line']}: {new}={old} must name a register of each release alone")
        print(f"pairing {old} of the old release with {new}", flush=True)
        old_text = rename(old_text, old, new)
        old_registers[new] = old_registers.pop(old)
        renamed[new] = old

    # Free the registers that one release lacks
    new_only = sorted(set(new_registers) - set(old_registers))
    old_only = sorted(set(old_registers) - set(new_registers))
    ports = {name: "free_" + re.sub(r"\W", "_", name) for name in new_only + old_only}
    for name in new_only:
        print(f"freeing {name}, which only the new release holds", flush=True)
        new_text = free_register(new_text, new_registers[name], ports[name])
    for name in old_only:
        print(f"freeing {name}, which only the old release holds", flush=True)
        old_text = free_register(old_text, old_registers[name], ports[name])
    new_text = add_ports(new_text, sorted(ports.values()))
    old_text = add_ports(old_text, sorted(ports.values()))

    # Write the pair and what the check needs
    folder = Path(arguments.out)
    (folder / "in").mkdir(parents=True, exist_ok=True)
    (folder / "in" / "golden.v").write_text(new_text)
    (folder / "in" / "candidate.v").write_text(old_text)
    points = sorted(set(new_registers) | set(old_registers) | new_pins | old_pins)
    record = {"new_only": new_only, "old_only": old_only, "renamed": renamed, "points": points}
    (folder / "registers.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"{len(set(new_registers) & set(old_registers))} registers paired by name, {len(renamed)} of them renamed, "
          f"{len(new_only)} only in the new release, {len(old_only)} only in the old", flush=True)
    print(f"wrote {folder / 'in'}")
    return True


# Compare the differing points with the list
def judge(entries, registers, results):
    differing = set(results["differing"]) | set(registers["new_only"]) | set(registers["old_only"])
    points = set(registers["points"]) | differing
    listed = set()
    unchanged = []
    print(f"{results['compared']} points compared, {len(results['differing'])} differ, "
          f"{len(registers['new_only']) + len(registers['old_only'])} held by one release alone")
    for entry in entries:
        expression = matcher(entry["pattern"])
        matched = sorted(point for point in points if expression.match(point))
        equal = [point for point in matched if point not in differing]
        listed.update(matched)
        state = "changed" if matched and not equal else "NOT CHANGED"
        print(f"  {state:<11} {entry['pattern']:<44} {len(matched) - len(equal)} of {len(matched)} differ")
        if not matched or equal:
            unchanged.append((entry["pattern"], equal or ["no register of that name"]))
    unlisted = sorted(differing - listed)
    for pattern, equal in unchanged:
        print(f"listed but equal: {pattern} ({', '.join(equal[:4])}{' and more' if len(equal) > 4 else ''})")
    for point in unlisted:
        print(f"differs but not listed: {point}")
    return unlisted, [pattern for pattern, _ in unchanged]


def check(arguments):
    folder = Path(arguments.folder)
    registers = json.loads((folder / "registers.json").read_text())
    results = json.loads((folder / "points.json").read_text())
    if results.get("status") != "decided":
        print(f"the comparison did not decide every point: {results.get('status')}")
        return False
    entries = read_list(arguments.list, arguments.expect_unchanged)
    unlisted, unchanged = judge(entries, registers, results)

    # A self-test passes only on the one fault that it plants
    if arguments.expect_unlisted or arguments.expect_unchanged:
        expected = (unlisted == [arguments.expect_unlisted] and not unchanged) if arguments.expect_unlisted \
            else (unchanged == [arguments.expect_unchanged] and not unlisted)
        print(f"self-test: {'failed as expected' if expected else 'NOT as expected'}")
        return expected
    ok = not unlisted and not unchanged
    print(f"changed registers: {'pass, the list is exact' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Check the changed registers between two releases.")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="pair the registers of two netlists by name")
    step.add_argument("--list", required=True)
    step.add_argument("--new", required=True, help="netlist of the new release")
    step.add_argument("--old", required=True, help="netlist of the old release")
    step.add_argument("--out", required=True)
    step = steps.add_parser("check", help="compare the differing points with the list")
    step.add_argument("--list", required=True)
    step.add_argument("--folder", required=True)
    step.add_argument("--expect-unlisted", help="pass only when this point alone differs unlisted")
    step.add_argument("--expect-unchanged", help="add this pattern to the list and pass only when it alone is equal")
    arguments = parser.parse_args()
    try:
        ok = prepare(arguments) if arguments.step == "prepare" else check(arguments)
    except (ListError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"check could not run: {error}")
        ok = False
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
