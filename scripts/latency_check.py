#!/usr/bin/env python3
"""Runs the taker-to-fill latency bench on the RTL or a netlist and holds each order to the bound."""

import argparse
import re
import sys
from pathlib import Path

from reset_check import run

ORDER_LINE = re.compile(r"^latency check: order (\d+), .*: first fill after (\d+) cycles$", re.M)
SUMMARY_LINE = re.compile(r"^latency check: (\d+) orders, first fill after .*, bound (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", nargs="+", required=True, help="RTL files or a netlist, in order")
    parser.add_argument("--models", nargs="*", default=[], help="macro models, and the package for a netlist")
    parser.add_argument("--model-list", action="append", default=[], help="file lists of cell models")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the bench")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="llme_latency_tb")
    parser.add_argument("--bound", type=int, required=True, help="most cycles from order to first fill")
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
    lines = [f"+define+{definition}" for definition in [*args.define, f"LLME_LATENCY_BOUND={args.bound}"]]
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

    # The bench checks the bound itself, and the figures it prints are checked again here, so a
    # bench built with another bound still fails.
    text = log.read_text() if log.is_file() else ""
    failures = re.findall(r"^latency check: error: (.*)$", text, re.M)
    orders = ORDER_LINE.findall(text)
    summary = SUMMARY_LINE.findall(text)
    for line in re.findall(r"^latency check: (?:order|\d+ orders).*$", text, re.M):
        print(line)
    for order, cycles in orders:
        if int(cycles) > args.bound:
            failures.append(f"order {order} took {cycles} cycles to its first fill, over the bound of {args.bound}")
    if summary:
        count, bound = (int(value) for value in summary[-1])
        if count != len(orders) or count == 0:
            failures.append(f"the bench counts {count} orders but printed {len(orders)}")
        if bound != args.bound:
            failures.append(f"the bench ran with a bound of {bound}, not {args.bound}")
    if status != 0:
        failures.append(f"the simulator exited with {status} (log {log})")
    if not summary or "latency check: PASS" not in text:
        failures.append(f"the bench gave no pass (log {log})")
    for failure in dict.fromkeys(failures):
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
