#!/usr/bin/env python3
"""Runs a stage of the write-back ECO again only when the content of its inputs has changed."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, settings):
    total = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"eco_stage: input {name} is missing")
        total.update(name.encode() + b"\0")
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                total.update(block)
    for setting in settings:
        total.update(b"\0" + setting.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, usage="%(prog)s STAMP [options] -- COMMAND")
    parser.add_argument("stamp", help="file that keeps the digest of the last successful run")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[], help="the stage runs again if one is missing")
    parser.add_argument("--settings", nargs="*", default=[], help="variable values that the stage reads")
    arguments = sys.argv[1:]
    if "--" not in arguments:
        raise SystemExit("eco_stage: no command after --")
    split = arguments.index("--")
    args = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]
    if not command:
        raise SystemExit("eco_stage: no command")

    stamp = Path(args.stamp)
    current = digest(args.inputs, args.settings)
    outputs_present = all(Path(name).exists() for name in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == current and outputs_present:
        print(f"eco_stage: {stamp.name} is up to date")
        return 0
    stamp.unlink(missing_ok=True)
    status = subprocess.call(command, shell=len(command) == 1)
    if status:
        return status
    missing = [name for name in args.outputs if not Path(name).exists()]
    if missing:
        print(f"eco_stage: {stamp.name}: the command left no {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.write_text(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
