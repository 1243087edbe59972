#!/usr/bin/env python3
"""Port traces, cycle by cycle, of a design against mutants of it."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def parse_case(text):
    fields = text.split(":")
    if len(fields) != 5 or fields[3] not in ("same", "differs") or fields[2] not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"case '{text}' is not NAME:PATCH:START:same|differs:RUNS")
    name, patch, start, expect, runs = fields
    return {"name": name, "patch": None if patch == "-" else patch, "start": start, "expect": expect,
            "runs": None if runs == "all" else runs.split(",")}


def build(root, work, name, patch, design, args):
    """Copy the RTL, apply the patch and build the bench with the port trace."""
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    for path in design["files"]:
        shutil.copy(os.path.join(root, path), os.path.join(folder, "rtl", os.path.basename(path)))
    if patch:
        result = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", folder,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            return f"{name}: patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}"
    bench = design["bench"]
    files = list(args.models)
    with open(args.model_list) as listing:
        files += [line.strip() for line in listing if line.strip()]
    files += [os.path.join(folder, "rtl", os.path.basename(path)) for path in design["files"]]
    files += [os.path.join(root, path) for path in bench["files"]]
    files.append(os.path.abspath(args.trace))
    if args.guard_counts:
        files.append(os.path.abspath(args.guard_counts))
    with open(os.path.join(folder, "files.f"), "w") as listing:
        for include in design.get("inc", []) + bench.get("inc", []):
            listing.write(f"-I{os.path.join(root, include)}\n")
        listing.writelines(os.path.abspath(path) + "\n" for path in files)
    log = os.path.join(folder, "build.log")
    try:
        result = subprocess.run([args.simulator, os.path.join(folder, "files.f"), os.path.join(folder, "obj"), log],
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"{name}: the build timed out after {args.timeout} s"
    if result.returncode != 0 or not os.path.exists(os.path.join(folder, "obj", "bench")):
        return f"{name}: the build failed (exit {result.returncode}), see {log}"
    return None


GUARD_COUNT = re.compile(r"GUARD COUNT quote_sets=(\d+) orders=(\d+) first=(-1|\d+)$")


def guard_counts(lines):
    """Guarded quote sets, guarded orders and the first one's cycle, or None if not printed."""
    found = [GUARD_COUNT.match(line) for line in lines if line.startswith("GUARD COUNT")]
    if len(found) != 1 or not found[0]:
        return None
    quote_sets, orders, first = (int(value) for value in found[0].groups())
    return {"quote_sets": quote_sets, "orders": orders, "first": first}


def run(work, name, plusargs, start, period, timeout):
    """One bench run: its status, the port trace as (cycle, value) lines and its guard counts."""
    binary = os.path.join(work, name, "obj", "bench")
    label = plusargs.replace("+", "").replace(" ", ",")
    command = [binary, "+verilator+seed+1", f"+verilator+rand+reset+{start}"] + plusargs.split() + \
        [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return label, "timeout", [], "", None
    lines = result.stdout.splitlines()
    trace = [line for line in lines if line.startswith("PORTS ")]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    failure = next((line for line in bench_lines if line.startswith("BENCH FAIL")), "")
    if failure or result.returncode != 0:
        status = "fail"
    elif bench_lines and bench_lines[-1] == "BENCH PASS":
        status = "pass"
    else:
        status = "no verdict"
    last = failure or next((line for line in reversed(lines) if not line.startswith("GUARD ")), "")
    return label, status, trace, last, guard_counts(lines)


def first_difference(trace, reference):
    for index, (line, expected) in enumerate(zip(trace, reference)):
        if line != expected:
            return min(int(line.split()[1]), int(expected.split()[1]))
    if len(trace) != len(reference):
        shorter = trace if len(trace) < len(reference) else reference
        return int(shorter[-1].split()[1]) + 1 if shorter else 0
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--model-list", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    # START is the value every register and memory starts at: 1 (all ones) as in the sign-off's
    # mutant runs, or 0. 'same' expects every run to pass with the unmutated trace.
    parser.add_argument("--case", type=parse_case, action="append", required=True,
                        metavar="NAME:PATCH:START:same|differs:RUNS")
    # With the guard counter bound in, a 'same' case expects the same trace only in the runs where
    # the unpatched design took no quote set or order of 2^20 lots or more. A run that took some
    # may differ from the first of them on, and is left to the patched bench.
    parser.add_argument("--guard-counts", metavar="COUNTER.sv")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    root = os.getcwd()
    with open(args.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    all_runs = design["bench"]["plusargs"]
    os.makedirs(args.work, exist_ok=True)

    # Builds: the design as given once, each patch once
    builds = {"reference": None}
    for case in args.case:
        if case["patch"]:
            builds[os.path.basename(case["patch"]).removesuffix(".patch")] = case["patch"]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        errors = [error for error in pool.map(lambda item: build(root, args.work, item[0], item[1], design, args),
                                              builds.items()) if error]
    if errors:
        print("\n".join(errors), file=sys.stderr)
        sys.exit(1)

    # Runs: each case's, and the unmutated design's at each start value the cases use
    jobs = {}
    for case in args.case:
        name = os.path.basename(case["patch"]).removesuffix(".patch") if case["patch"] else "reference"
        selected = [plus for plus in all_runs if case["runs"] is None or
                    plus.replace("+", "").replace(" ", ",").split(",")[0].split("=")[-1] in case["runs"]]
        if not selected:
            print(f"{case['name']}: no bench run matches {case['runs']}", file=sys.stderr)
            sys.exit(1)
        case["build"] = name
        case["selected"] = selected
        for plus in selected:
            jobs[(name, plus, case["start"])] = None
            jobs[("reference", plus, case["start"])] = None
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run, args.work, key[0], key[1], key[2], period, args.timeout) for key in jobs}
        results = {key: future.result() for key, future in futures.items()}

    problems = []
    report = []
    for key, (label, status, trace, last, counts) in results.items():
        if key[0] == "reference" and (status != "pass" or not trace):
            problems.append(f"unmutated design, run {label}, start {key[2]}: {status}, {len(trace)} trace lines: {last}")
        elif key[0] == "reference" and args.guard_counts and counts is None:
            problems.append(f"unmutated design, run {label}, start {key[2]}: no guard counts printed")
    for case in args.case:
        outcome = "same"
        guarded_runs = 0
        for plus in case["selected"]:
            label, status, trace, last, _ = results[(case["build"], plus, case["start"])]
            reference = results[("reference", plus, case["start"])][2]
            guard = results[("reference", plus, case["start"])][4] if args.guard_counts else None
            if guard is not None:
                label = f"{label:<28} sets {guard['quote_sets']:<3} orders {guard['orders']:<3}"
            if guard is not None and guard["quote_sets"] + guard["orders"] > 0 and case["expect"] == "same" \
                    and (trace or status == "timeout"):
                cycle = first_difference(trace, reference) if trace else None
                if status == "timeout":
                    line = "hangs"
                elif cycle is None:
                    line = f"{status}, {len(trace)} port changes, all as without the mutant"
                else:
                    line = f"{status}, ports differ from cycle {cycle}"
                line += f", first guarded transfer at cycle {guard['first']}"
                if cycle is not None and cycle <= guard["first"]:
                    outcome = "differs"
                    line += ": differs before it"
                else:
                    line += ": left to the patched bench"
                    guarded_runs += 1
                report.append(f"{case['name']:<16} start {case['start']}  {label:<28} {line}")
                continue
            if status in ("timeout", "no verdict") or not trace:
                if status == "timeout":
                    line = "hangs"
                    outcome = "differs"
                else:
                    problems.append(f"{case['name']}, run {label}: {status}, {len(trace)} trace lines: {last}")
                    line = "no verdict"
            else:
                cycle = first_difference(trace, reference)
                line = f"{status}, " + (f"{len(trace)} port changes, all as without the mutant" if cycle is None
                                        else f"ports differ from cycle {cycle}")
                if status != "pass" or cycle is not None:
                    outcome = "differs"
                if status == "fail":
                    line += f" ({last})"
            report.append(f"{case['name']:<16} start {case['start']}  {label:<28} {line}")
        verdict = "as expected" if outcome == case["expect"] else "NOT AS EXPECTED"
        if guarded_runs:
            verdict += f" (runs left to the patched bench: {guarded_runs})"
        report.append(f"{case['name']:<16} expected {case['expect']}, got {outcome}: {verdict}")
        if outcome != case["expect"]:
            problems.append(f"{case['name']}: expected {case['expect']}, got {outcome}")

    text = "\n".join(report) + "\n"
    with open(os.path.join(args.work, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    if problems:
        print("MUTANT TRACE FAIL\n" + "\n".join(problems))
        sys.exit(1)
    print("MUTANT TRACE PASS")


if __name__ == "__main__":
    main()
