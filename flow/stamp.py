#!/usr/bin/env python3
"""Content stamps for the flow stages."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def digest_file(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def digest_path(path):
    if os.path.isdir(path):
        sha = hashlib.sha256()
        for folder, subfolders, files in os.walk(path):
            subfolders.sort()
            for name in sorted(files):
                full = os.path.join(folder, name)
                sha.update(os.path.relpath(full, path).encode())
                sha.update(digest_file(full).encode())
        return "dir:" + sha.hexdigest()
    if os.path.isfile(path):
        return digest_file(path)
    return None


def gather(paths):
    return {path: digest_path(path) for path in paths}


def changes(old, new):
    found = []
    for key in sorted(set(old) | set(new)):
        if old.get(key) != new.get(key):
            found.append(key)
    return found


def main():
    parser = argparse.ArgumentParser(description="Run a command when the content of its inputs changes.")
    parser.add_argument("stamp", help="stamp file of the stage")
    parser.add_argument("--name", help="stage name for messages")
    parser.add_argument("--inputs", nargs="*", default=[], help="files or folders the stage reads")
    parser.add_argument("--outputs", nargs="*", default=[], help="files or folders the stage writes")
    parser.add_argument("--env", nargs="*", default=[], help="environment variables the stage reads")
    parser.add_argument("--log", help="copy the command's output to this file")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        parser.error("no command given")
    name = args.name or os.path.basename(args.stamp)

    # Describe the run
    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        print(f"{name}: missing inputs: {' '.join(missing)}", file=sys.stderr)
        return 2
    wanted = {
        "command": command,
        "env": {key: os.environ.get(key) for key in args.env},
        "inputs": gather(args.inputs),
    }

    # Skip an unchanged stage whose outputs are still as written
    try:
        with open(args.stamp) as handle:
            recorded = json.load(handle)
    except (OSError, ValueError):
        recorded = None
    if recorded is not None:
        same = all(recorded.get(key) == wanted[key] for key in wanted)
        outputs_now = gather(args.outputs)
        if same and outputs_now == recorded.get("outputs"):
            print(f"{name}: up to date")
            return 0
        reasons = []
        if recorded.get("command") != wanted["command"]:
            reasons.append("command")
        reasons += changes(recorded.get("env", {}), wanted["env"])
        reasons += changes(recorded.get("inputs", {}), wanted["inputs"])
        reasons += [f"{path} (output)" for path in changes(recorded.get("outputs", {}), outputs_now)]
        print(f"{name}: changed: {', '.join(reasons)}")
    else:
        print(f"{name}: no stamp")

    # Run the stage
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    started = time.time()
    print(f"{name}: running {' '.join(command)}", flush=True)
    log = None
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        log = open(args.log, "w")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               stdin=subprocess.DEVNULL, text=True, errors="replace")
    for line in process.stdout:
        sys.stdout.write(line)
        if log:
            log.write(line)
    code = process.wait()
    if log:
        log.close()
    minutes = (time.time() - started) / 60
    if code != 0:
        print(f"{name}: failed with exit code {code} after {minutes:.1f} min", file=sys.stderr)
        return code

    # Record the run
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        print(f"{name}: finished without writing {' '.join(absent)}", file=sys.stderr)
        return 1
    wanted["outputs"] = gather(args.outputs)
    with open(args.stamp + ".tmp", "w") as handle:
        json.dump(wanted, handle, indent=1, sort_keys=True)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"{name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
