#!/usr/bin/env python3
# Output trace comparison of two designs

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SHOWN_DIFFERENCES = 5

# Read data of the image banks, recorded on clk lines after the outputs
BANKS = [("u_bank0", 64), ("u_bank1", 64), ("u_bank2", 64), ("u_bank3", 64)]
BANK_HEADER = "banks " + " ".join(f"{name}:{width}" for name, width in BANKS)

SAMPLE = re.compile(r"^(clk|ring_clk) (\d+) (\d+\.\d{3})((?: [0-9a-fxzXZ]+)+)(?: \|((?: (?:[0-9a-fxzXZ]+|-))+))?$")
END = re.compile(r"^end clk (\d+) ring_clk (\d+)$")
CYCLES = re.compile(r"^\d+ transfers \(\d+ markers\), \d+ alerts, \d+ packets \(\d+ refused\), (\d+) cycles$", re.M)


class TraceError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def declared_outputs(design_file):
    """Output ports of the design's top module, in declaration order, from its source."""
    design = json.loads((ROOT / design_file).read_text())
    top = design["top"]
    for source in design["files"]:
        text = strip_comments((ROOT / source).read_text())
        match = re.search(rf"\bmodule\s+{top}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
        if not match:
            continue
        outputs = []
        for declaration in match.group(1).split(","):
            words = re.match(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$", declaration)
            if not words:
                raise TraceError(f"{source}: cannot read the port declaration '{declaration.strip()}'")
            direction, high, low, name = words.groups()
            if direction == "output":
                outputs.append((name, abs(int(high) - int(low)) + 1 if high else 1))
        if not outputs:
            raise TraceError(f"{source}: module {top} declares no outputs")
        return outputs
    raise TraceError(f"{design_file}: no source declares module {top}")


def bench_runs(design_file):
    design = json.loads((ROOT / design_file).read_text())
    names = []
    for arguments in design["bench"]["plusargs"]:
        name = re.sub(r"[=,]", "_", re.sub(r" \+", ",", arguments.strip().lstrip("+")))
        names.append(name)
    if not names:
        raise TraceError(f"{design_file}: the bench lists no runs")
    return names


def read_trace(path, ports):
    """Yield (clock, index, time, values, bank words) for each sample, checking every line, then the end line."""
    if not path.is_file():
        raise TraceError(f"{path} is missing")
    widths = [(width + 3) // 4 for _, width in ports]
    header = " ".join(f"{name}:{width}" for name, width in ports)
    last = {"clk": 0, "ring_clk": 0}
    ended = False
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != f"ports {header}":
            raise TraceError(f"{path}: header '{first}' does not list the declared outputs '{header}'")
        second = handle.readline().rstrip("\n")
        if second != BANK_HEADER:
            raise TraceError(f"{path}: second line '{second[:80]}' is not '{BANK_HEADER}'")
        for number, line in enumerate(handle, start=3):
            line = line.rstrip("\n")
            if ended:
                raise TraceError(f"{path}:{number}: line after the end line")
            end = END.match(line)
            if end:
                counts = {"clk": int(end.group(1)), "ring_clk": int(end.group(2))}
                if counts != last:
                    raise TraceError(f"{path}:{number}: end line counts {counts}, the trace holds {last}")
                ended = True
                continue
            sample = SAMPLE.match(line)
            if not sample:
                raise TraceError(f"{path}:{number}: cannot parse '{line[:80]}'")
            clock, index = sample.group(1), int(sample.group(2))
            values = sample.group(4).split()
            if len(values) != len(ports) or [len(value) for value in values] != widths:
                raise TraceError(f"{path}:{number}: {len(values)} values of the wrong widths in '{line[:80]}'")
            banks = sample.group(5).split() if sample.group(5) else None
            if clock == "clk":
                if banks is None or len(banks) != len(BANKS) or any(
                        word != "-" and len(word) != (width + 3) // 4 for word, (_, width) in zip(banks, BANKS)):
                    raise TraceError(f"{path}:{number}: clk line without the {len(BANKS)} bank words")
            elif banks is not None:
                raise TraceError(f"{path}:{number}: ring_clk line with bank words")
            if index != last[clock] + 1:
                raise TraceError(f"{path}:{number}: {clock} edge {index} follows edge {last[clock]}")
            last[clock] = index
            yield clock, index, sample.group(3), values, banks
    if not ended:
        raise TraceError(f"{path}: cut short after clk edge {last['clk']}, no end line")
    yield None, last["clk"], None, None, None


def bench_cycles(log):
    if not log.is_file():
        return None
    found = CYCLES.findall(log.read_text())
    return int(found[-1]) if found else None


def compare_run(name, reference_dir, candidate_dir, ports, require_cycles):
    """Return the numbers of samples and of bank reads that differ, or raise TraceError."""
    reference = read_trace(reference_dir / f"{name}.trace", ports)
    candidate = read_trace(candidate_dir / f"{name}.trace", ports)
    differing = 0
    by_port = {port: 0 for port, _ in ports}
    shown = 0
    samples = 0
    bank_reads = 0
    bank_differing = 0
    by_bank = {bank: 0 for bank, _ in BANKS}
    while True:
        left = next(reference)
        right = next(candidate)
        if left[0] is None or right[0] is None:
            break
        if left[:3] != right[:3]:
            raise TraceError(f"{name}: sample {samples + 1} is {left[0]} edge {left[1]} at {left[2]} ns in the "
                             f"reference and {right[0]} edge {right[1]} at {right[2]} ns in the candidate")
        samples += 1

        # Compare the bank words that either side recorded
        if left[4] is not None:
            for bank, ours, theirs in zip((bank for bank, _ in BANKS), left[4], right[4]):
                if ours == "-" and theirs == "-":
                    continue
                bank_reads += 1
                if ours != theirs:
                    bank_differing += 1
                    by_bank[bank] += 1
                    if shown < SHOWN_DIFFERENCES:
                        shown += 1
                        print(f"  {name}: clk edge {left[1]} at {left[2]} ns: {bank} read {theirs}, "
                              f"reference {ours}", flush=True)

        if left[3] == right[3]:
            continue
        differing += 1
        for (port, _), ours, theirs in zip(ports, left[3], right[3]):
            if ours != theirs:
                by_port[port] += 1
                if shown < SHOWN_DIFFERENCES:
                    shown += 1
                    print(f"  {name}: {left[0]} edge {left[1]} at {left[2]} ns: {port} is {theirs}, "
                          f"reference {ours}", flush=True)
    if samples == 0:
        raise TraceError(f"{name}: the traces hold no samples")
    if left[0] is not None or right[0] is not None:
        longer = "reference" if left[0] is not None else "candidate"
        message = f"{name}: the {longer} trace goes on after sample {samples}"
        if not differing:
            raise TraceError(message)
        print(f"  {message}", flush=True)
    else:
        # Hold the recorder's edge count to the bench's own. The bench can end in the time step of a
        # clk edge before the recorder has sampled it, so one edge fewer is accepted.
        for side, folder in (("reference", reference_dir), ("candidate", candidate_dir)):
            cycles = bench_cycles(folder / f"{name}.log")
            if cycles is None:
                if require_cycles:
                    raise TraceError(f"{name}: the {side} bench log reports no cycle count")
            elif not cycles - 1 <= left[1] <= cycles:
                raise TraceError(f"{name}: the {side} trace holds {left[1]} clk edges, the bench ran {cycles} cycles")

    if differing:
        ports_text = ", ".join(f"{port} in {count}" for port, count in by_port.items() if count)
        outputs_text = f"{differing} of {samples} samples differ ({ports_text})"
    else:
        outputs_text = f"all {samples} samples equal"
    if bank_differing:
        banks_text = ", ".join(f"{bank} in {count}" for bank, count in by_bank.items() if count)
        banks_text = f"{bank_differing} of {bank_reads} bank reads differ ({banks_text})"
    else:
        banks_text = f"all {bank_reads} bank reads equal"
    print(f"{name}: outputs {outputs_text}, {banks_text}", flush=True)
    return differing, bank_differing, bank_reads


def compare(arguments):
    ports = declared_outputs(arguments.reference_design)
    if declared_outputs(arguments.candidate_design) != ports:
        raise TraceError("the two designs declare different output ports")
    runs = bench_runs(arguments.reference_design)
    if bench_runs(arguments.candidate_design) != runs:
        raise TraceError("the two designs list different bench runs")
    if arguments.only:
        unknown = sorted(set(arguments.only) - set(runs))
        if unknown:
            raise TraceError(f"no such run: {', '.join(unknown)}")
        runs = [name for name in runs if name in arguments.only]
    print(f"comparing {', '.join(f'{name}[{width}]' for name, width in ports)} over {len(runs)} runs", flush=True)

    output_runs = []
    bank_runs = []
    broken_runs = []
    bank_reads = 0
    for name in runs:
        try:
            outputs, banks, reads = compare_run(name, Path(arguments.reference), Path(arguments.candidate), ports,
                                                not arguments.expect_difference)
        except TraceError as error:
            print(f"{name}: cannot compare: {error}", flush=True)
            broken_runs.append(name)
            continue
        bank_reads += reads
        if outputs:
            output_runs.append(name)
        if banks:
            bank_runs.append(name)
    differing_runs = sorted(set(output_runs) | set(bank_runs), key=runs.index)
    print(f"{len(runs) - len(differing_runs) - len(broken_runs)} runs equal, {len(output_runs)} differ at the "
          f"outputs, {len(bank_runs)} in the bank reads, {len(broken_runs)} could not be compared")

    # A comparison that saw no bank read at all has not compared the banks
    if not broken_runs and bank_reads == 0:
        print("no bank read was recorded in any run")
        broken_runs.append("banks")

    if arguments.expect_difference == "banks":
        ok = not broken_runs and bool(bank_runs) and not output_runs
        print(f"difference in the bank reads alone {'seen' if ok else 'NOT seen'} as expected")
    elif arguments.expect_difference:
        ok = not broken_runs and bool(differing_runs)
        print(f"difference {'seen' if ok else 'NOT seen'} as expected")
    else:
        ok = not broken_runs and not differing_runs
        print(f"outputs and bank reads {'EQUAL' if ok else 'NOT EQUAL'} in every cycle")
    return ok


def self_test(arguments):
    """Spoil copies of the candidate's traces and see each comparison fail."""
    ports = declared_outputs(arguments.reference_design)
    runs = bench_runs(arguments.reference_design)
    name = runs[0]
    source = Path(arguments.candidate)
    folder = Path(arguments.self_test)
    original = (source / f"{name}.trace").read_text().splitlines(keepends=True)
    if len(original) < 10:
        print(f"self-test: {name}.trace has too few lines to spoil")
        return False

    # Find a clk line of the second half that holds a bank word
    middle = len(original) // 2
    read_line = next((number for number in range(middle, len(original))
                      if original[number].startswith("clk ") and re.search(r"\| .*[0-9a-f]{16}", original[number])), None)
    if read_line is None:
        print(f"self-test: {name}.trace holds no bank read after line {middle}")
        return False
    outputs, banks = original[read_line].rstrip("\n").split(" | ")
    words = banks.split()
    bank = next(index for index, word in enumerate(words) if word != "-")
    words[bank] = ("0" if words[bank][0] != "0" else "1") + words[bank][1:]
    changed_word = f"{outputs} | {' '.join(words)}\n"

    # write one spoiled copy of the trace for each case
    cases = {
        "missing": None,
        "cut_short": original[:middle],
        "unparsed_line": original[:middle] + ["clk 1 x\n"] + original[middle:],
        "missing_port": [original[0].replace(" scan_out:8", "")] + original[1:],
        "edge_dropped": original[:middle] + original[middle + 1:],
        "missing_bank_header": original[:1] + original[2:],
        "bank_words_dropped": original[:read_line] + [outputs + "\n"] + original[read_line + 1:],
        "bank_word_changed": original[:read_line] + [changed_word] + original[read_line + 1:],
    }
    results = []
    for case, lines in cases.items():
        case_dir = folder / case
        shutil.rmtree(case_dir, ignore_errors=True)
        case_dir.mkdir(parents=True)
        if lines is not None:
            (case_dir / f"{name}.trace").write_text("".join(lines))
        shutil.copy(source / f"{name}.log", case_dir / f"{name}.log")
        print(f"self-test: {case}", flush=True)
        try:
            seen = any(compare_run(name, Path(arguments.reference), case_dir, ports, True)[:2])
        except TraceError as error:
            print(f"  {error}", flush=True)
            seen = True
        print(f"self-test: {case}: {'fails as expected' if seen else 'NOT seen to fail'}", flush=True)
        results.append(seen)
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="Compare the output traces of two designs, sample by sample.")
    parser.add_argument("--reference-design", required=True, help="design file of the reference RTL")
    parser.add_argument("--candidate-design", required=True, help="design file of the candidate RTL")
    parser.add_argument("--reference", required=True, help="trace folder of the reference")
    parser.add_argument("--candidate", required=True, help="trace folder of the candidate")
    parser.add_argument("--expect-difference", nargs="?", const="anywhere", choices=["anywhere", "banks"],
                        help="pass only when some run differs and every run could be compared; with 'banks', "
                             "only when the bank reads differ and every output is equal")
    parser.add_argument("--only", action="append", metavar="RUN", help="compare this run alone (repeatable)")
    parser.add_argument("--self-test", metavar="DIR", help="spoil copies of the candidate's first trace in DIR")
    arguments = parser.parse_args()
    try:
        ok = self_test(arguments) if arguments.self_test else compare(arguments)
    except (TraceError, OSError, KeyError, ValueError) as error:
        print(f"comparison could not run: {error}")
        print("outputs NOT compared")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
