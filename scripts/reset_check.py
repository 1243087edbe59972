#!/usr/bin/env python3
"""Runs the four-state reset bench on the RTL or a netlist and reads its verdict."""

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path


def run(command, timeout):
    """Exit status of a command, or None when it ran past the time-out and was stopped."""
    process = subprocess.Popen(command, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", nargs="+", required=True, help="RTL files or a netlist, in order")
    parser.add_argument("--models", nargs="*", default=[], help="macro models, and the package for a netlist")
    parser.add_argument("--model-list", action="append", default=[], help="file lists of cell models")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the bench")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="llme_reset_check_tb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command run as SIMULATOR FILES.f TOP LOG")
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    missing = [name for name in [*args.models, *args.model_list, *args.design, args.bench]
               if not Path(name).is_file()]
    if missing:
        print(f"FAIL: {missing[0]} is missing")
        return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"+define+{definition}" for definition in args.define]
    lines += [f"-f {Path(name).resolve()}" for name in args.model_list]
    lines += [str(Path(name).resolve()) for name in [*args.models, *args.design, args.bench]]
    (work / "files.f").write_text("\n".join(lines) + "\n")

    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    command = [*args.simulator.split(), str(work / "files.f"), args.top, str(log)]
    status = run(command, args.timeout)
    if status is None:
        print(f"FAIL: the simulation ran past {args.timeout} s")
        return 1

    text = log.read_text() if log.is_file() else ""
    failures = re.findall(r"^reset check: error: (.*)$", text, re.M)
    summary = re.findall(r"^reset check: \d+ core samples.*$", text, re.M)
    for line in summary:
        print(line)
    if status != 0:
        failures.append(f"the simulator exited with {status} (log {log})")
    if not summary or "reset check: PASS" not in text:
        failures.append(f"the bench gave no pass (log {log})")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
