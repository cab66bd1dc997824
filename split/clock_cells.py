#!/usr/bin/env python3
# Clock cells of the derivative that differ from release 1.5

import argparse
import re
import sys
from pathlib import Path

GATE = re.compile(r"^\s*tde_clock_gate\s+(u_\w+)\s*\(", re.M)
SIZED = re.compile(r"^(\S+): (sg13g2_buf_\d+) to (sg13g2_buf_\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser(description="List the derivative's new clock gates and resized root buffers.")
    parser.add_argument("--log", required=True, help="log of the clock tree stage")
    parser.add_argument("--unit", action="append", required=True,
                        help="INSTANCE=DERIVATIVE_FILE=BLOCK_FILE for each unit with its own copy")
    arguments = parser.parse_args()

    # List the gates that the derivative's copies add
    lines = []
    for entry in arguments.unit:
        instance, derivative, block = entry.split("=")
        added = sorted(set(GATE.findall(Path(derivative).read_text())) - set(GATE.findall(Path(block).read_text())))
        if not added:
            sys.exit(f"{derivative} adds no clock gate to {block}")
        lines += [f"added clock_gate {instance}.{gate}.u_cell -" for gate in added]

    # List the root buffers that the tree stage sized down
    sized = SIZED.findall(Path(arguments.log).read_text())
    lines += [f"added {old}_to_{new} {name} -" for name, old, new in sized]
    print("\n".join(lines))
    print(f"{len(lines) - len(sized)} new gates, {len(sized)} resized root buffers", file=sys.stderr)


if __name__ == "__main__":
    main()
