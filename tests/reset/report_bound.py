#!/usr/bin/env python3
"""Runs the report unit's bound bench twice: legal traffic must pass with the check quiet, and
the overflow must end in exactly one failure of the check."""

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

CHECK_LABEL = "buffer_bound"


def simulate(args, work, defines):
    """Exit status and log text of one run, or None for the status when it ran past the time-out."""
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"+define+{name}" for name in defines]
    lines += [f"-f {Path(name).resolve()}" for name in args.model_list]
    lines += [str(Path(name).resolve()) for name in [*args.models, *args.design, args.bench]]
    (work / "files.f").write_text("\n".join(lines) + "\n")
    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    command = [*args.simulator.split(), str(work / "files.f"), args.top, str(log)]
    process = subprocess.Popen(command, start_new_session=True)
    try:
        status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = None
    return status, log.read_text() if log.is_file() else "", log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", nargs="+", required=True, help="RTL files, in order")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--model-list", action="append", default=[], help="file lists of cell models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="llme_report_bound_tb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command run as SIMULATOR FILES.f TOP LOG")
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    missing = [name for name in [*args.models, *args.model_list, *args.design, args.bench]
               if not Path(name).is_file()]
    if missing:
        print(f"FAIL: {missing[0]} is missing")
        return 1

    failures = []
    work = Path(args.work)

    # Legal traffic
    status, text, log = simulate(args, work / "traffic", [])
    for line in re.findall(r"^report bound: (?!error).*$", text, re.M):
        print(f"traffic: {line}")
    fired = len(re.findall(CHECK_LABEL, text))
    if status is None:
        failures.append(f"the traffic run ran past {args.timeout} s")
    elif fired:
        failures.append(f"the bound check fired in the traffic run ({fired} times, log {log})")
    elif status != 0 or not re.search(r"^report bound: PASS$", text, re.M):
        errors = re.findall(r"^report bound: error: (.*)$", text, re.M)
        failures.append(f"the traffic run did not pass: {errors[0] if errors else f'exit {status}'} (log {log})")

    # Overflow after reset
    status, text, log = simulate(args, work / "overflow", ["LLME_REPORT_OVERFLOW"])
    for line in re.findall(r"^report bound: (?!error).*$", text, re.M):
        print(f"overflow: {line}")
    fired = len(re.findall(CHECK_LABEL, text))
    ended = re.search(r"^report bound: overflow run ended with 0 errors$", text, re.M)
    if status is None:
        failures.append(f"the overflow run ran past {args.timeout} s")
    elif not ended:
        failures.append(f"the overflow run did not reach its end cleanly (exit {status}, log {log})")
    elif fired == 0 or status == 0:
        failures.append(f"the bound check did not fire on the overflow (exit {status}, log {log})")
    elif fired != 1:
        failures.append(f"the bound check fired {fired} times on one overflow (log {log})")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
