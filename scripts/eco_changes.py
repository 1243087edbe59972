#!/usr/bin/env python3
"""Counts what an ECO changed against its start layout, and holds it to the late update's limits."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CHANGED_SHARE_LIMIT = 0.08
REBUILT_NAME = re.compile(r"^(.+)_eco[0-9]+$")
STATEMENT_SECTIONS = ("COMPONENTS", "PINS")


class DefError(Exception):
    pass


def master_classes(lefs):
    """{master: LEF class} from the cell and macro LEFs, such as CORE, CORE WELLTAP, BLOCK."""
    classes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                master = words[1]
            elif words[:1] == ["CLASS"] and master and master not in classes:
                classes[master] = " ".join(words[1:])
            elif words[:1] == ["END"] and words[1:2] == [master]:
                master = None
    return classes


class Layout:
    """What a DEF says of its outline, rows, pins and placed instances."""

    def __init__(self, path):
        self.path = Path(path)
        self.units = None
        self.die = None
        self.rows = []
        self.pins = {}
        self.instances = {}
        self._read()

    def _read(self):
        section = None
        statement = []
        with open(self.path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in STATEMENT_SECTIONS:
                        section = words[0]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = " ".join(words[1:])
                    elif words[0] == "ROW":
                        self.rows.append(" ".join(words[1:]))
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                statement += words
                if words[-1] == ";":
                    self._statement(section, statement)
                    statement = []
        if self.units is None or self.die is None or not self.instances:
            raise DefError(f"{self.path} has no units, die area or components")

    def _statement(self, section, words):
        if words[0] != "-":
            raise DefError(f"{self.path}: cannot read '{' '.join(words[:6])}' in {section}")
        name = words[1].replace("\\", "")
        if section == "PINS":
            self.pins[name] = " ".join(words[2:])
            return
        place = "unplaced"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = f"{word} {words[index + 2]} {words[index + 3]} {words[index + 5]}"
        self.instances[name] = (words[2], place)


def is_banned(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def is_standard_cell(master, classes):
    kind = classes.get(master)
    if kind is None:
        raise DefError(f"no LEF gives the class of {master}")
    return kind.startswith("CORE") and kind not in ("CORE WELLTAP", "CORE SPACER")


def position(place, units):
    words = place.split()
    if len(words) < 4:
        return place
    return f"{int(words[1]) / units:.3f} {int(words[2]) / units:.3f} {words[3]}"


def describe(instance, units):
    return "absent" if instance is None else f"{instance[0]} at {position(instance[1], units)}"


def compare(base, late, classes, patterns, listing=None, limit=CHANGED_SHARE_LIMIT):
    failures = []

    # Banned instances
    banned = sorted(name for name, (master, _) in late.instances.items() if is_banned(master, patterns))
    for name in banned[:10]:
        failures.append(f"banned instance {name} ({late.instances[name][0]})")
    if len(banned) > 10:
        failures.append(f"{len(banned) - 10} more banned instances")

    # Macros, pins and outline
    macros = {name: value for name, value in base.instances.items() if classes.get(value[0]) == "BLOCK"}
    late_macros = {name: value for name, value in late.instances.items() if classes.get(value[0]) == "BLOCK"}
    for name in sorted(macros.keys() | late_macros.keys()):
        if macros.get(name) != late_macros.get(name):
            failures.append(f"macro {name} was {describe(macros.get(name), base.units)}, "
                            f"is {describe(late_macros.get(name), late.units)}")
    for name in sorted(base.pins.keys() | late.pins.keys()):
        if base.pins.get(name) != late.pins.get(name):
            failures.append(f"pin {name} differs: was '{base.pins.get(name)}', is '{late.pins.get(name)}'")
    if (base.units, base.die) != (late.units, late.die):
        failures.append(f"die area was {base.die} at {base.units} units, is {late.die} at {late.units}")
    if base.rows != late.rows:
        failures.append(f"the rows differ ({len(base.rows)} before, {len(late.rows)} after), so the core moved")

    # Standard cells
    def cells(layout):
        return {name: value for name, value in layout.instances.items() if is_standard_cell(value[0], classes)}

    before, after = cells(base), cells(late)
    replaced = {name for name, (master, _) in before.items() if is_banned(master, patterns)}
    swapped = sorted(name for name in replaced if name in after)
    rebuilt = {name: [] for name in replaced if name not in after}
    # A rebuilt cell's gates carry its name and a number (FA_12 gives FA_12_eco0, FA_12_eco1)
    for name in after.keys() - before.keys():
        match = REBUILT_NAME.match(name)
        if match and match.group(1) in rebuilt:
            rebuilt[match.group(1)].append(name)
    replacing = {name for names in rebuilt.values() for name in names}
    counted = before.keys() - replaced
    added = sorted(after.keys() - before.keys() - replacing)
    removed = sorted(counted - after.keys())
    resized = sorted(name for name in counted & after.keys() if before[name][0] != after[name][0])
    moved = sorted(name for name in counted & after.keys()
                   if before[name][0] == after[name][0] and before[name][1] != after[name][1])
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = changed / len(counted) if counted else 1.0

    rows = [
        ("standard cells at the start", len(before)),
        ("banned at the start, replaced", len(replaced)),
        ("  swapped in place", len(swapped)),
        ("  rebuilt", len(rebuilt)),
        ("  cells added for the rebuilt", len(replacing)),
        ("not banned at the start", len(counted)),
        ("added", len(added)),
        ("removed", len(removed)),
        ("resized", len(resized)),
        ("moved, same size", len(moved)),
        ("changed", changed),
        ("banned instances left", len(banned)),
        ("macros compared", len(macros)),
        ("pins compared", len(base.pins)),
    ]
    for label, count in rows:
        print(f"{label:32s} {count:8d}")
    print(f"{'changed share':32s} {100 * share:7.3f}%  (limit {100 * limit:g}%, {changed} of {len(counted)})")
    for label, names in (("added", added), ("removed", removed), ("moved", moved)):
        if names:
            print(f"  {label}, first of {len(names)}: {', '.join(names[:5])}")
    if resized:
        shown = ", ".join(f"{name} {before[name][0]} to {after[name][0]}" for name in resized[:5])
        print(f"  resized, first of {len(resized)}: {shown}")

    if listing:
        with open(listing, "w") as stream:
            for name in swapped:
                stream.write(f"swapped {name} {before[name][0]} {after[name][0]}\n")
            for name in sorted(rebuilt):
                gates = " ".join(f"{gate} {after[gate][0]}" for gate in sorted(rebuilt[name]))
                stream.write(f"rebuilt {name} {before[name][0]} {gates or '(no gate)'}\n")
            for name in added:
                stream.write(f"added {name} {after[name][0]} {position(after[name][1], late.units)}\n")
            for name in removed:
                stream.write(f"removed {name} {before[name][0]}\n")
            for name in resized:
                stream.write(f"resized {name} {before[name][0]} {after[name][0]} {position(after[name][1], late.units)}\n")
            for name in moved:
                stream.write(f"moved {name} {before[name][0]} from {position(before[name][1], base.units)} "
                             f"to {position(after[name][1], late.units)}\n")

    if share > limit:
        failures.append(f"{changed} of {len(counted)} standard cells changed ({100 * share:.3f}%), "
                        f"over {100 * limit:g}%")
    if not macros:
        failures.append("the start layout has no macro to compare")
    if not base.pins:
        failures.append("the start layout has no pin to compare")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the start layout")
    parser.add_argument("--late", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--banned", nargs="+", required=True, help="banned cell name patterns, such as FAx1_*")
    parser.add_argument("--list", help="file that gets every changed cell, one a line")
    parser.add_argument("--limit", type=float, default=100 * CHANGED_SHARE_LIMIT,
                        help="most changed share allowed, in percent (default 8)")
    arguments = parser.parse_args()
    try:
        classes = master_classes(arguments.lef)
        base = Layout(arguments.base)
        late = Layout(arguments.late)
        failures = compare(base, late, classes, arguments.banned, arguments.list, arguments.limit / 100)
    except (DefError, OSError, ValueError, IndexError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"eco changes: {len(failures)} failures")
        return 1
    print("eco changes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
