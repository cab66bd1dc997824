#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, library_files, read_liberty  # noqa: E402

# Final layout stage, 11_final once the metal fix has run
FINAL_STAGE = os.environ.get("FINAL_STAGE", "7_final")

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
HARNESS = ROOT / "tb" / "scan_shift_tb.sv"
GATE_MODEL = ROOT / "tb" / "sg13g2_slgcp_1.v"
CHAINS = 8
CORE_CHAINS = 7
PERIOD_NS = 40.0
MARGIN = 16


class CheckFailed(Exception):
    pass


# Walk a clock pin back through buffers and gates to its port
def clock_root(connectivity, net):
    for _ in range(256):
        driver = connectivity.driver(net)
        if driver is None:
            return None
        owner, pin = driver
        if owner == "PORT":
            return pin
        cell = connectivity.cell(owner)
        if cell.is_clock_gate:
            net = connectivity.net(owner, cell.clock_pin)
            continue
        follower = cell.follower()
        if follower is None:
            return None
        net = connectivity.net(owner, follower[0])
    return None


# Find the one scan input or scan output behind a net and its buffers
def next_in_chain(connectivity, net, scan_out):
    pending = [(net, False)]
    seen = set()
    found = []
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in connectivity.loads.get(net, []):
            if owner == "PORT":
                if pin == scan_out:
                    found.append(("end", inverted))
                continue
            cell = connectivity.cell(owner)
            if cell.is_flop and pin == "SCD":
                found.append((owner, inverted))
                continue
            follower = cell.follower()
            if follower is not None and pin == follower[0]:
                pending.append((connectivity.net(owner, follower[1]), inverted != follower[2]))
    if len(found) != 1:
        return None
    return found[0]


def trace_chains(netlist_path):
    print(f"reading {netlist_path}", flush=True)
    netlist = Netlist(netlist_path)
    connectivity = Connectivity(netlist, read_liberty(library_files()))
    inputs = set(netlist.port_bits("input"))
    outputs = set(netlist.port_bits("output"))
    chains = []
    for index in range(CHAINS):
        if f"scan_in[{index}]" not in inputs or f"scan_out[{index}]" not in outputs:
            raise CheckFailed(f"the netlist has no port scan_in[{index}] or scan_out[{index}]")
        net = connectivity.find(f"scan_in[{index}]")
        members = []
        inverted = False
        while True:
            step = next_in_chain(connectivity, net, f"scan_out[{index}]")
            if step is None:
                raise CheckFailed(f"chain {index} stops after {len(members)} flops")
            owner, flip = step
            inverted = inverted != flip
            if owner == "end":
                break
            if owner in members:
                raise CheckFailed(f"chain {index} loops at {owner}")
            members.append(owner)
            net = connectivity.net(owner, "Q")
        cell_clock = {clock_root(connectivity, connectivity.net(name, connectivity.cell(name).clock_pin))
                      for name in members}
        chains.append({"members": members, "inverted": inverted, "clocks": sorted(str(clock) for clock in cell_clock)})
    return chains


def read_chain_record(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+)", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def build_simulation(netlist_path, build):
    build.mkdir(parents=True, exist_ok=True)
    libraries = library_files()
    cell_models = build / "cells.v"
    if not cell_models.exists() or cell_models.stat().st_mtime < Path(libraries[0]).stat().st_mtime:
        print(f"writing cell models from {libraries[0]}", flush=True)
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {libraries[0]}; "
                        f"write_verilog -noattr {cell_models}"], check=True, stdout=subprocess.DEVNULL)

    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    design = json.loads((ROOT / os.environ.get("DESIGN_FILE", "design.json")).read_text())
    models = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [sram / f"{name}.v" for name in design["macros"]]
    files = [cell_models, GATE_MODEL] + models + [Path(netlist_path).resolve(), HARNESS]
    missing = [str(path) for path in files if not Path(path).exists()]
    if missing:
        raise CheckFailed(f"missing {missing[0]}")

    # Reuse a build that is newer than every source
    binary = build / "obj" / "shift"
    if binary.exists() and all(binary.stat().st_mtime > Path(path).stat().st_mtime for path in files):
        print(f"reusing {binary}", flush=True)
        return binary

    print(f"building the shift simulation in {build}", flush=True)
    start = time.time()
    log = build / "verilator_build.log"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "-Mdir", str(build / "obj"), "-o", "shift"] \
        + [str(path) for path in files]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckFailed(f"the simulation did not build, see {log}")
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return binary


# Walking one, walking zero and random bits, each longer than the longest chain
def make_stimulus(longest, seed):
    segment = longest + MARGIN
    generator = random.Random(seed)
    columns = []
    for chain in range(CHAINS):
        walking_one = [1 if index == chain else 0 for index in range(segment)]
        walking_zero = [0 if index == chain + 3 else 1 for index in range(segment)]
        noise = [generator.randint(0, 1) for _ in range(segment)]
        columns.append(walking_one + walking_zero + noise + [0] * (longest + MARGIN))
    return columns


def run_simulation(binary, columns, build, seed):
    cycles = len(columns[0])
    stimulus = build / "stimulus.hex"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(columns[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:02x}\n")
    log = build / "shift.log"
    print(f"shifting {cycles} cycles on every chain at {PERIOD_NS:.0f} ns", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        # Pass absolute paths, because the simulation runs inside its build folder
        result = subprocess.run([str(binary.absolute()), f"+cycles={cycles}", f"+stimulus={stimulus.absolute()}",
                                 f"+period_ns={PERIOD_NS}",
                                 "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=build)
    print(f"simulated in {time.time() - start:.0f} s", flush=True)
    text = log.read_text()
    if result.returncode != 0 or "SHIFT DONE" not in text:
        raise CheckFailed(f"the simulation did not finish, see {log}")
    core = {}
    ring = {}
    for domain, cycle, value in re.findall(r"^(core|ring) (\d+) ([0-9a-fA-FxXzZ]+)$", text, re.M):
        (core if domain == "core" else ring)[int(cycle)] = int(value, 16)
    outputs = [[0] * (cycles + 1) for _ in range(CHAINS)]
    for chain in range(CHAINS):
        samples, bit = (core, chain) if chain < CORE_CHAINS else (ring, chain - CORE_CHAINS)
        if len(samples) != cycles:
            raise CheckFailed(f"the simulation printed {len(samples)} of {cycles} samples for chain {chain}")
        for cycle, value in samples.items():
            outputs[chain][cycle] = (value >> bit) & 1
    return outputs


# The bit sampled after edge k must be the bit driven before edge k - length + 1
def compare(columns, outputs, chain, length, inverted):
    sent = columns[chain]
    cycles = len(sent)
    wrong = [cycle for cycle in range(length, cycles + 1) if outputs[chain][cycle] != (sent[cycle - length] ^ inverted)]
    if not wrong:
        return True, f"{cycles - length + 1} bits out after exactly {length} cycles"
    seen_delay = None
    for delay in range(1, cycles // 2):
        if all(outputs[chain][cycle] == (sent[cycle - delay] ^ inverted) for cycle in range(delay, cycles + 1)):
            seen_delay = delay
            break
    return False, (f"{len(wrong)} of {cycles - length + 1} bits wrong, first after cycle {wrong[0]}; "
                   + (f"the chain shifts in {seen_delay} cycles" if seen_delay else "no delay matches"))


def check(netlist_path, record_path, build, seed):
    results = []

    def record(name, ok, text):
        results.append(ok)
        print(f"check {name}: {text}: {'pass' if ok else 'FAIL'}", flush=True)

    chains = trace_chains(netlist_path)
    lengths = [len(chain["members"]) for chain in chains]
    for index, chain in enumerate(chains):
        wanted = "clk" if index < CORE_CHAINS else "ring_clk"
        record(f"chain {index} trace", chain["clocks"] == [wanted],
               f"{lengths[index]} flops from scan_in[{index}] to scan_out[{index}] on {', '.join(chain['clocks'])}"
               + (", inverted" if chain["inverted"] else ""))

    if record_path is not None:
        if not Path(record_path).exists():
            raise CheckFailed(f"missing chain record {record_path}")
        recorded = read_chain_record(record_path)
        differ = [f"chain {index}: {recorded.get(index, ('none', 0))[1]} recorded, {lengths[index]} traced"
                  for index in range(CHAINS) if recorded.get(index, ("", -1))[1] != lengths[index]]
        record("chain record", not differ and len(recorded) == CHAINS,
               f"{len(recorded)} chains in {Path(record_path).name}" + (f"; {differ[0]}" if differ else ", lengths agree"))

    binary = build_simulation(netlist_path, build)
    columns = make_stimulus(max(lengths), seed)
    outputs = run_simulation(binary, columns, build, seed)
    for index, chain in enumerate(chains):
        ok, text = compare(columns, outputs, index, lengths[index], int(chain["inverted"]))
        record(f"chain {index} shift", ok, text)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return failed == 0


def default_netlist():
    results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
    final = results / f"{FINAL_STAGE}.v"
    return final if final.exists() else results / "3_place.v"


def self_test(build, seed):
    case = CASES / "scan_open_enable.v"
    print(f"self-test: {case.name}, expecting a failure", flush=True)
    try:
        expected = not check(case, None, build / "self_test", seed)
    except (CheckFailed, NetlistError, OSError, subprocess.CalledProcessError) as error:
        print(f"self-test: the case could not run: {error}")
        expected = False
    print(f"self-test: {case.name}: {'as expected' if expected else 'NOT as expected'}")
    print(f"{int(expected)} passed, {int(not expected)} failed")
    return expected


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate netlist.")
    parser.add_argument("netlist", nargs="?", help="gate netlist (default: FINAL_STAGE.v, else 3_place.v)")
    parser.add_argument("--chains", help="chain record to compare with (default: 3_scan_chains.txt)")
    parser.add_argument("--build", help="build folder (default: OWN_CHECKS_DIR/scan_shift)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true", help="run on the bad case in tests/cases")
    arguments = parser.parse_args()

    build = Path(arguments.build or Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "scan_shift")
    try:
        if shutil.which("verilator") is None or shutil.which("yosys") is None:
            raise CheckFailed("verilator and yosys must be on PATH")
        if arguments.self_test:
            return 0 if self_test(build, arguments.seed) else 1
        results = Path(os.environ.get("RESULTS_DIR", "build/pembina_tde"))
        netlist = Path(arguments.netlist) if arguments.netlist else default_netlist()
        record = Path(arguments.chains) if arguments.chains else results / "3_scan_chains.txt"
        return 0 if check(netlist, record, build / netlist.stem, arguments.seed) else 1
    except (CheckFailed, NetlistError, OSError, subprocess.CalledProcessError) as error:
        print(f"check could not run: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
