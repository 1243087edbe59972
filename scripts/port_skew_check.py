#!/usr/bin/env python3
"""Holds the port registers' clock arrival in the routed reports to the bound of the settings."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
HEADER = ["group", "clock", "registers", "mean_ps", "from_ps", "to_ps", "worst_off_mean_ps"]
GROUP_LINE = re.compile(rf"^(\S+)\s+(\S+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(\s+over \S+ ps)?$")
WORST_LINE = re.compile(rf"^port skew: worst register {NUMBER} ps off its clock's mean \(bound (\S+) ps\)$")


def settings_of(path):
    text = Path(path).read_text()
    bound = re.search(r"^set port_skew_bound (\S+)$", text, re.M)
    groups = re.search(r"^set port_groups \{([^}]*)\}$", text, re.M)
    if not bound or not groups:
        raise ValueError(f"{path} sets no port_skew_bound or port_groups")
    return float(bound.group(1)), groups.group(1).split()


def check_report(path, bound, groups):
    """Failures of one report, and the worst figure it gave."""
    lines = Path(path).read_text().splitlines()
    headers = [number for number, line in enumerate(lines) if line.split() == HEADER]
    if len(headers) != 1:
        return [f"{path}: {len(headers)} port skew tables, not one"], None
    failures = []
    rows = []
    position = headers[0] + 1
    while position < len(lines) and not lines[position].startswith("port skew:"):
        match = GROUP_LINE.match(lines[position])
        if not match:
            failures.append(f"{path}: cannot read '{lines[position]}'")
        else:
            rows.append(match)
        position += 1
    if position == len(lines):
        return failures + [f"{path}: no 'port skew: worst register' line"], None
    worst = WORST_LINE.match(lines[position])
    if not worst:
        return failures + [f"{path}: cannot read '{lines[position]}'"], None

    for match in rows:
        group, clock, count, off = match.group(1), match.group(2), int(match.group(3)), float(match.group(7))
        print(f"{Path(path).name}: {group:8} {clock:5} {count:5} registers, {off:5.1f} ps off the mean")
        if off > bound:
            failures.append(f"{path}: {group} registers on {clock} lie {off} ps off the mean, over {bound:g} ps")
    for group in groups:
        if not any(match.group(1) == group for match in rows):
            failures.append(f"{path}: no registers reported for port group {group}")
    for group in sorted({match.group(1) for match in rows} - set(groups)):
        failures.append(f"{path}: group {group} is not in the settings")

    figure = float(worst.group(1))
    if float(worst.group(2)) != bound:
        failures.append(f"{path}: the report used a bound of {worst.group(2)} ps, the settings {bound:g} ps")
    if rows and abs(figure - max(float(match.group(7)) for match in rows)) > 0.05:
        failures.append(f"{path}: the worst register, {figure} ps, is not the worst group's figure")
    if figure > bound:
        failures.append(f"{path}: worst port register {figure} ps off the mean, over {bound:g} ps")
    return failures, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="layout settings with port_skew_bound and port_groups")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    try:
        bound, groups = settings_of(args.settings)
    except (OSError, ValueError) as problem:
        print(f"FAIL: {problem}")
        return 1

    failures = []
    for report in args.reports:
        if not Path(report).is_file():
            failures.append(f"{report} is missing")
            continue
        found, figure = check_report(report, bound, groups)
        failures += found
        if figure is not None:
            print(f"{Path(report).name}: worst port register {figure} ps off its clock's mean, bound {bound:g} ps")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
