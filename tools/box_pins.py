#!/usr/bin/env python3
"""Black-box pins that a register by register comparison checked."""

import json
import os
import sys


def main():
    folder = os.path.realpath(sys.argv[1])
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"compare: no report ({error})")
        return 1

    # Count and boxes as eqcheck gives them
    count = report.get("counted", {}).get("box_pins_compared")
    boxes = [line for line in report.get("assumes", []) if line.startswith("boxes")]
    with open(os.path.join(folder, "box_pins.json"), "w") as handle:
        json.dump({"box_pins_compared": count, "boxes": boxes}, handle, indent=1)
        handle.write("\n")
    print(f"compare: {count} input pins of black boxes compared ({'; '.join(boxes) or 'no boxes named'})")
    return 0 if count is not None else 1


if __name__ == "__main__":
    sys.exit(main())
