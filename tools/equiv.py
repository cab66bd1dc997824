#!/usr/bin/env python3
"""Equivalence of a layout netlist with the RTL."""

import os
import re
import shutil
import subprocess
import sys


def run(command, folder):
    print("equiv: " + " ".join(command), flush=True)
    return subprocess.call(command, cwd=folder, stdin=subprocess.DEVNULL)


def drop_output(text, port):
    """Turn an output port of the top into a plain wire."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    return re.sub(r"\boutput(\s*\[[^\]]*\])?\s+" + port + r"\s*;", lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text, count=1)


def main():
    netlist = sys.argv[1]
    top = os.environ["DESIGN_NAME"]
    results = os.environ["RESULTS_DIR"]
    libraries = os.environ["LIB_FILES"].split()
    sources = [os.path.abspath(path) for path in os.environ["VERILOG_FILES"].split()]

    # Work in the real folder, with every input one folder below
    folder = os.path.realpath(os.environ.get("EQUIV_DIR") or os.path.join(results, "equiv"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))

    # Reference from the RTL, without the scan outputs
    library_flags = [word for library in libraries for word in ("--lib", library)]
    code = run([os.environ.get("SYNTHESIS", "gatesyn"), "ref", "--top", top, *library_flags, "--remove-port", "scan_out",
                "-o", "in/reference.v", "--findings", "in/reference.findings", *sources], folder)
    if code != 0:
        print(f"equiv: the reference was not written (exit {code})")
        return 1

    # Let an x of the RTL take any value where the reference has one
    # An x of the RTL, such as a read past the end of an array, can be any value in the netlist.
    with open(os.path.join(folder, "in", "reference.findings")) as handle:
        unknowns = [line.strip() for line in handle if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])]
    for line in unknowns:
        print(f"equiv: reference finding: {line}")
    golden_x = "dont_care" if unknowns else "free"

    # Netlist without the scan outputs
    with open(netlist) as handle:
        text = handle.read()
    with open(os.path.join(folder, "in", "netlist.v"), "w") as handle:
        handle.write(drop_output(text, "scan_out"))
    shutil.copytree(os.path.join(results, "1_synth_stages"), os.path.join(folder, "in", "stages"))

    # Job
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "equiv.yaml")) as handle:
        job = handle.read().format(top=top, golden_x=golden_x, libraries=", ".join(f"'{path}'" for path in libraries),
                                   budget=os.environ.get("EQUIV_BUDGET_S", "900"),
                                   threads=os.environ.get("NUM_CORES", "4"))
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)

    # Only a proof passes
    code = run([os.environ.get("EQUIVALENCE", "eqcheck"), "--config", "job.yaml"], folder)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(code, "not checked")
    print(f"equiv: {verdict} (exit {code}), log in {os.path.join(folder, 'equiv.log')}")
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
