#!/usr/bin/env python3
# Timing models against the routed block

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
LIMITS = ROOT / "signoff" / f"{os.environ.get('CONFIG_NAME', 'pembina_tde')}.limits.toml"
# Functional constraints of the layout, which the derivative takes from release 1.4
BLOCK_SDC = os.environ.get("SDC_FILE", "flow/constraints/func.sdc")
DESIGN = os.environ.get("DESIGN_NAME", "pembina_tde")
CLOCKS = ("clk", "ring_clk")
TIMEOUT_S = 900

# Tolerance of a model against the block, in ns
# A model may read at most 5 ps more slack than the block (a tenth of the 50 ps hold uncertainty, and above
# the table interpolation of a few ps), and at most 25 ps less, which a top would lose from its budgets.
OPTIMISM_NS = 0.005
PESSIMISM_NS = 0.025

# On-chip variation of the sign-off, applied in the top to the model's cell arcs and to the neighbours' clock
VARIATION = 0.05

# Port groups: ports, their budget entry in the limits, clock and directions
GROUPS = [
    ("events", r"evt_\w+(\[\d+\])?", "evt_*", "evt_*", "clk", ("input", "output")),
    ("alerts", r"alert_\w+(\[\d+\])?", "alert_*", "alert_*", "clk", ("input", "output")),
    ("bus in", r"mmw_in\[\d+\]", "mmw_in*", "mmw_*", "clk", ("input",)),
    ("bus out", r"mmw_out\[\d+\]", "mmw_out*", "mmw_*", "clk", ("output",)),
    ("ring in", r"ring_in_\w+(\[\d+\])?", "ring_in_*", "ring_in_*", "ring_clk", ("input",)),
    ("ring out", r"ring_out_\w+(\[\d+\])?", "ring_out_*", "ring_out_*", "ring_clk", ("output",)),
]
CHECKS = ("setup", "hold")


class CheckFailed(Exception):
    pass


# Read the functional clocks and port budgets of the specification
def read_limits(path):
    limits = tomllib.loads(Path(path).read_text())
    timing = limits["timing"]
    clocks = {}
    for entry in timing["clock"]:
        if entry["name"] in CLOCKS and "func" in entry.get("modes", ["func"]) and entry["name"] not in clocks:
            clocks[entry["name"]] = {"period": entry["period_ns"], "hold": entry["uncertainty_ns"][0],
                                     "setup": entry["uncertainty_ns"][1]}
    ports = {}
    for entry in timing["port"]:
        if "func" in entry.get("modes", ["func"]) and entry["name"] not in ports:
            ports[entry["name"]] = entry
    for name in CLOCKS:
        if name not in clocks:
            raise CheckFailed(f"{path} gives no functional period for {name}")
    for _, _, _, budget, _, _ in GROUPS:
        if budget not in ports:
            raise CheckFailed(f"{path} gives no budget for {budget}")
    return clocks, ports


def corner_libraries(corner):
    value = os.environ.get(f"{corner.upper()}_LIB_FILES", "").split()
    if not value:
        raise CheckFailed(f"{corner.upper()}_LIB_FILES is not set (make liberty-view sets it)")
    for path in value:
        if not Path(path).exists():
            raise CheckFailed(f"missing library {path}")
    return value


def slack(text):
    if text.upper() in ("INF", "-INF"):
        return None
    value = float(text)
    return None if abs(value) >= 1e20 or math.isnan(value) else value


def read_figures(path):
    if not Path(path).exists():
        raise CheckFailed(f"the timing run wrote no figures to {path}")
    means, ports = {}, {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["mean"] and len(words) == 3:
            means[words[1]] = float(words[2])
        elif words[:1] == ["port"] and len(words) == 5:
            ports[words[1]] = {"direction": words[2], "setup": slack(words[3]), "hold": slack(words[4])}
        elif words == ["end"]:
            ended = True
        else:
            raise CheckFailed(f"{path}:{number}: unread line: {line}")
    if not ended or not ports:
        raise CheckFailed(f"{path} is incomplete")
    return means, ports


# Start one timing session in sta
def start(role, corner, folder, sdc, extra):
    figures = folder / f"{role}_{corner}.txt"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, VIEW_ROLE=role, VIEW_DESIGN=DESIGN, VIEW_CLOCKS=" ".join(CLOCKS),
                       VIEW_LIBS=" ".join(corner_libraries(corner)), VIEW_SDC=str(sdc), VIEW_FIGURES=str(figures),
                       **extra)
    log = open(folder / f"{role}_{corner}.log", "w")
    process = subprocess.Popen(["sta", "-no_init", "-exit", str(SCRIPT)], cwd=ROOT, env=environment,
                               stdout=log, stderr=subprocess.STDOUT)
    return process, log, figures


def finish(session, label):
    process, log, figures = session
    try:
        code = process.wait(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckFailed(f"{label} ran past {TIMEOUT_S} s")
    finally:
        log.close()
    errors = [line for line in Path(log.name).read_text().splitlines() if line.startswith("Error")]
    if code != 0 or errors:
        raise CheckFailed(f"{label} failed ({errors[0] if errors else f'exit {code}'}), see {log.name}")
    return read_figures(figures)


# Time the routed block as sign-off does, from the hand-off netlist and parasitics
def start_block(corner, views, folder, driver):
    netlist = views / f"{DESIGN}.v"
    spef = views / f"{DESIGN}_{corner}.spef"
    for path in (netlist, spef):
        if not path.exists():
            raise CheckFailed(f"missing view {path}")
    print(f"{corner}: timing the routed block from {netlist.name} and {spef.name}", flush=True)
    return start("block", corner, folder, ROOT / BLOCK_SDC,
                 {"VIEW_NETLIST": str(netlist), "VIEW_SPEF": str(spef), "VIEW_DRIVER": driver})


# Write the top's constraints from the limits and the block's mean clock arrival
def top_constraints(path, corner, clocks, ports, means):
    lines = [f"# Top of the {corner} model", "", "# Clocks"]
    for name in CLOCKS:
        clock = clocks[name]
        lines += [f"create_clock -name {name} -period {clock['period']} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {clock['setup']} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {clock['hold']} [get_clocks {name}]"]
    lines += ["set_propagated_clock [all_clocks]", "",
              "# Test controls", "set_case_analysis 0 [get_ports scan_en]", "set_case_analysis 0 [get_ports scan_mode]",
              "", "# Drive and load"]
    entry = ports[GROUPS[0][3]]
    lines += [f"set_driving_cell -lib_cell {entry['driver']} [all_inputs -no_clocks]",
              f"set_load {entry['load_ff'] / 1000.0:.4f} [all_outputs]", "",
              "# Variation of the block's own arcs",
              f"set_timing_derate -early {1 - VARIATION:.2f} -cell_delay [get_lib_cells */{DESIGN}]",
              f"set_timing_derate -late {1 + VARIATION:.2f} -cell_delay [get_lib_cells */{DESIGN}]", ""]
    lines.append("# Port budgets from the block's mean clock arrival, late in max and early in min analysis")
    for group, _, selection, budget, clock, directions in GROUPS:
        entry = ports[budget]
        late = (1 + VARIATION) * means[clock]
        early = (1 - VARIATION) * means[clock]
        lines.append(f"# {group.capitalize()}")
        if "input" in directions:
            inputs = f'[get_ports -filter "direction == input" {{{selection}}}]'
            lines += [f"set_input_delay -clock {clock} -max {entry['input_ns'][1] + late:.4f} {inputs}",
                      f"set_input_delay -clock {clock} -min {entry['input_ns'][0] + early:.4f} {inputs}"]
        if "output" in directions:
            outputs = f'[get_ports -filter "direction == output" {{{selection}}}]'
            lines += [f"set_output_delay -clock {clock} -max {entry['output_ns'][1] - late:.4f} {outputs}",
                      f"set_output_delay -clock {clock} -min {entry['output_ns'][0] - early:.4f} {outputs}"]
    Path(path).write_text("\n".join(lines) + "\n")


def time_model(model, corner, folder, clocks, ports, means):
    if not Path(model).exists():
        raise CheckFailed(f"missing model {model}")
    sdc = folder / f"top_{corner}.sdc"
    top_constraints(sdc, corner, clocks, ports, means)
    print(f"{corner}: timing {Path(model).name} in a top of its own with {sdc.name}", flush=True)
    session = start("model", corner, folder, sdc,
                    {"VIEW_MODEL": str(model), "VIEW_WRAPPER": str(folder / f"top_{corner}.v")})
    return finish(session, f"the {corner} model top")[1]


def group_of(name):
    for group, pattern, _, _, _, _ in GROUPS:
        if re.fullmatch(pattern, name):
            return group
    return None


# Compare each port and each group's worst slack
def compare(block, model):
    problems = []
    rows = []
    missing = sorted(set(block) - set(model))
    if missing:
        problems.append(f"{len(missing)} ports of the block are not in the model, first {missing[0]}")
    for group, _, _, _, _, directions in GROUPS:
        names = sorted(name for name in block if group_of(name) == group and name in model)
        if not names:
            problems.append(f"{group}: no port")
            continue
        strays = [name for name in names if block[name]["direction"] not in directions]
        if strays:
            problems.append(f"{group}: {strays[0]} is an {block[strays[0]]['direction']}")
        for check in CHECKS:
            timed = [name for name in names if block[name][check] is not None]
            if not timed:
                problems.append(f"{group} {check}: no port is timed in the block")
                continue
            for name in names:
                ours, theirs = block[name][check], model[name][check]
                if ours is None and theirs is None:
                    continue
                if theirs is None:
                    problems.append(f"{name} {check}: timed in the block ({ours:.3f} ns), not in the model")
                elif ours is None:
                    problems.append(f"{name} {check}: timed in the model ({theirs:.3f} ns), not in the block")
                elif theirs - ours > OPTIMISM_NS:
                    problems.append(f"{name} {check}: model {theirs - ours:+.3f} ns optimistic")
                elif ours - theirs > PESSIMISM_NS:
                    problems.append(f"{name} {check}: model {theirs - ours:+.3f} ns pessimistic")
            block_worst = min(timed, key=lambda name: block[name][check])
            model_timed = [name for name in names if model[name][check] is not None]
            model_worst = min(model_timed, key=lambda name: model[name][check]) if model_timed else None
            rows.append((group, check, block_worst, block[block_worst][check], model_worst,
                         model[model_worst][check] if model_worst else None))
    return rows, problems


def write_table(rows, corner, means, handle):
    handle.write(f"{corner} corner, mean clock arrival "
                 + ", ".join(f"{name} {means[name]:.3f} ns" for name in CLOCKS) + "\n")
    header = f"{'group':10} {'check':6} {'block':>9} {'model':>9} {'model-block':>12}  worst ports"
    handle.write(header + "\n")
    print(f"{corner}: {header}", flush=True)
    for group, check, block_port, block_slack, model_port, model_slack in rows:
        if model_slack is None:
            line = f"{group:10} {check:6} {block_slack:9.3f} {'none':>9} {'':>12}  {block_port}"
        else:
            difference = model_slack - block_slack
            line = (f"{group:10} {check:6} {block_slack:9.3f} {model_slack:9.3f} {difference:+12.3f}  "
                    f"{block_port}, {model_port}")
        handle.write(line + "\n")
        print(f"{corner}: {line}", flush=True)
    handle.write("\n")


def write_ports(path, block, model):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "group", "direction", "block_setup_ns", "model_setup_ns", "block_hold_ns",
                         "model_hold_ns"])
        for name in sorted(block):
            group = group_of(name)
            if group is None:
                continue
            theirs = model.get(name, {"setup": None, "hold": None})
            cells = [block[name]["setup"], theirs["setup"], block[name]["hold"], theirs["hold"]]
            writer.writerow([name, group, block[name]["direction"]]
                            + ["" if value is None else f"{value:.4f}" for value in cells])


def judge(corner, model_path, block_figures, folder, clocks, ports, handle):
    means, block = block_figures
    model = time_model(model_path, corner, folder, clocks, ports, means)
    rows, problems = compare(block, model)
    handle.write(f"model {model_path}\n")
    write_table(rows, corner, means, handle)
    write_ports(folder / f"ports_{corner}.csv", block, model)
    for problem in problems[:12]:
        print(f"{corner}:   {problem}", flush=True)
        handle.write(f"  {problem}\n")
    if len(problems) > 12:
        print(f"{corner}:   and {len(problems) - 12} more", flush=True)
        handle.write(f"  and {len(problems) - 12} more\n")
    verdict = "FAIL" if problems else "pass"
    line = f"check {corner} model: {len(rows)} group checks, {len(problems)} faults: {verdict}"
    print(line, flush=True)
    handle.write(line + "\n\n")
    return not problems


def time_blocks(corners, views, folder, driver):
    folder.mkdir(parents=True, exist_ok=True)
    began = time.time()
    sessions = {}
    figures = {}
    try:
        for corner in corners:
            sessions[corner] = start_block(corner, views, folder, driver)
        for corner, session in sessions.items():
            figures[corner] = finish(session, f"the {corner} block run")
            means = figures[corner][0]
            print(f"{corner}: block timed after {time.time() - began:.0f} s, mean clock arrival "
                  + ", ".join(f"{name} {means[name]:.3f} ns" for name in CLOCKS), flush=True)
    finally:
        # Stop the other corner's session when one fails
        for process, log, _ in sessions.values():
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()
    return figures


def judge_models(models, figures, folder, clocks, ports, report):
    passed = 0
    with open(report, "w") as handle:
        handle.write(f"tolerance: model at most {OPTIMISM_NS * 1000:.0f} ps optimistic and "
                     f"{PESSIMISM_NS * 1000:.0f} ps pessimistic against the block, on every port\n\n")
        for corner, model in models.items():
            try:
                passed += judge(corner, model, figures[corner], folder, clocks, ports, handle)
            except CheckFailed as error:
                print(f"check {corner} model could not run: {error}: FAIL", flush=True)
                handle.write(f"check {corner} model could not run: {error}: FAIL\n\n")
        handle.write(f"{passed} passed, {len(models) - passed} failed\n")
    print(f"{passed} passed, {len(models) - passed} failed", flush=True)
    print(f"wrote {report}", flush=True)
    return passed == len(models)


def run(models, views, folder):
    try:
        clocks, ports = read_limits(LIMITS)
        figures = time_blocks(list(models), views, folder, ports[GROUPS[0][3]]["driver"])
        return judge_models(models, figures, folder, clocks, ports, folder / "report.txt")
    except (CheckFailed, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"timing models could not be checked: {error}: FAIL", flush=True)
        return False


# Time the block once at the slow corner, then judge each bad model against it
def self_test(views, build):
    folder = build / "self_test"
    clocks, ports = read_limits(LIMITS)
    figures = time_blocks(["slow"], views, folder, ports[GROUPS[0][3]]["driver"])
    failures = 0
    with tempfile.TemporaryDirectory() as cases_folder:
        print("self-test: making the bad models", flush=True)
        subprocess.run([sys.executable, str(CASES / "view_cases.py"), "liberty", cases_folder], check=True)
        cases = sorted(Path(cases_folder).glob("*.lib")) + [Path(cases_folder) / "missing.lib"]
        for case in cases:
            print(f"self-test: {case.name}, expecting fail", flush=True)
            report = folder / f"report_{case.stem}.txt"
            passed = judge_models({"slow": case}, figures, folder, clocks, ports, report)
            failures += passed
            print(f"self-test: {case.name}: {'NOT as expected' if passed else 'fails as expected'}", flush=True)
    print(f"{len(cases) - failures} passed, {failures} failed", flush=True)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Time each Liberty model in a top against the routed block.")
    parser.add_argument("--models", help="folder of the models (default: RESULTS_DIR/handoff)")
    parser.add_argument("--self-test", action="store_true", help="run on bad models made from views/ first")
    arguments = parser.parse_args()

    results = Path(os.environ.get("RESULTS_DIR", f"build/{DESIGN}"))
    if not results.is_absolute():
        results = ROOT / results
    views = results / "views"
    build = Path(os.environ.get("OWN_CHECKS_DIR", "build/own_checks")) / "liberty_view"
    if not build.is_absolute():
        build = ROOT / build
    if arguments.self_test:
        try:
            return 0 if self_test(views, build) else 1
        except (CheckFailed, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
            print(f"self-test could not run: {error}")
            print("0 passed, 1 failed")
            return 1
    corners = os.environ.get("CORNERS", "slow fast").split()
    folder = Path(arguments.models) if arguments.models else results / "handoff"
    models = {corner: folder / f"{DESIGN}_{corner}.lib" for corner in corners}
    return 0 if run(models, views, build) else 1


if __name__ == "__main__":
    sys.exit(main())
