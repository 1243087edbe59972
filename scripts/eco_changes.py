#!/usr/bin/env python3
"""Counts what an ECO changed against its start layout, and holds it to the late update's limits."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CHANGED_SHARE_LIMIT = 0.08
REBUILT_NAME = re.compile(r"^(.+)_eco[0-9]+$")
SPARE_NAME = re.compile(r"^spare_[0-9]+_[0-9]+$")
SPARE_TIE_NET = re.compile(r"^spare_[0-9]+_tie_(hi|lo)$")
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
    """What a DEF says of its outline, rows, pins, placed instances and the nets on spare cells' pins."""

    def __init__(self, path):
        self.path = Path(path)
        self.units = None
        self.die = None
        self.rows = []
        self.pins = {}
        self.instances = {}
        self.spare_pins = {}
        self.nets_read = False
        self._net_head = None
        self._net_wiring = False
        self._read()

    def _read(self):
        section = None
        statement = []
        with open(self.path) as stream:
            for line in stream:
                if section == "NETS":
                    if self._net_line(line):
                        section = None
                    continue
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in STATEMENT_SECTIONS:
                        section = words[0]
                    elif words[0] == "NETS":
                        section = "NETS"
                        self.nets_read = True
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
        if section is not None:
            raise DefError(f"{self.path} ends inside {section}")
        if not self.nets_read and any(SPARE_NAME.match(name) for name in self.instances):
            raise DefError(f"{self.path} has spare cells but no NETS section")

    # Nets
    # Only the name and connections of a net are read, and only spare cells' pins are kept. The
    # wiring after the first '+' is passed over to the ';' that ends the statement.
    def _net_line(self, line):
        if self._net_wiring:
            if line.rstrip().endswith(";"):
                self._net_wiring = False
            return False
        words = line.split()
        if not words:
            return False
        if self._net_head is None:
            if words == ["END", "NETS"]:
                return True
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"{self.path}: cannot read '{' '.join(words[:6])}' in NETS")
            self._net_head = []
        for word in words:
            if word in ("+", ";"):
                self._net(self._net_head)
                self._net_head = None
                self._net_wiring = words[-1] != ";"
                return False
            self._net_head.append(word)
        return False

    def _net(self, words):
        name = words[1].replace("\\", "")
        connections = words[2:]
        if len(connections) % 4 != 0:
            raise DefError(f"{self.path}: cannot read the connections of net {name}")
        for index in range(0, len(connections), 4):
            opening, instance, pin, closing = connections[index:index + 4]
            if opening != "(" or closing != ")" or "(" in (instance, pin) or ")" in (instance, pin):
                raise DefError(f"{self.path}: cannot read '{' '.join(connections[index:index + 4])}' "
                               f"in net {name}")
            instance = instance.replace("\\", "")
            if SPARE_NAME.match(instance):
                if (instance, pin) in self.spare_pins:
                    raise DefError(f"{self.path}: pin {pin} of {instance} is on two nets")
                self.spare_pins[(instance, pin)] = name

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


def place_words(place):
    words = place.split()
    return words[1:3], words[3:4]


def spare_changes(base, late):
    """{spare: what the ECO changed of it} for every spare cell of the base layout that it touched."""
    tied = {}
    for (instance, pin), net in sorted(base.spare_pins.items()):
        if SPARE_TIE_NET.match(net):
            tied.setdefault(instance, []).append((pin, net))
    changes = {}
    for name in sorted(name for name in base.instances if SPARE_NAME.match(name)):
        found = []
        if name not in late.instances:
            changes[name] = ["removed"]
            continue
        (master, place), (late_master, late_place) = base.instances[name], late.instances[name]
        if master != late_master:
            found.append(f"master {master} to {late_master}")
        (location, orientation), (late_location, late_orientation) = place_words(place), place_words(late_place)
        if location != late_location:
            found.append(f"moved from {position(place, base.units)} to {position(late_place, late.units)}")
        elif orientation != late_orientation:
            found.append(f"turned from {' '.join(orientation)} to {' '.join(late_orientation)}")
        for pin, net in tied.get(name, []):
            late_net = late.spare_pins.get((name, pin))
            if late_net != net:
                found.append(f"pin {pin} taken off {net}, now on {late_net or 'no net'}")
        if found:
            changes[name] = found
    return changes


def compare(base, late, classes, patterns, listing=None, limit=CHANGED_SHARE_LIMIT, used_spares=frozenset()):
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
    # Spare cells. A metal-only fix may use the spares it lists, and each counts as changed.
    spares_changed = spare_changes(base, late)
    spares_used = sorted(name for name in spares_changed if name in used_spares)

    changed = len(added) + len(removed) + len(resized) + len(moved) + len(spares_used)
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
        ("spares in base", sum(1 for name in base.instances if SPARE_NAME.match(name))),
        ("spares in late", sum(1 for name in late.instances if SPARE_NAME.match(name))),
        ("spares changed", len(spares_changed)),
        ("  used by the fix, counted", len(spares_used)),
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
    for name, found in spares_changed.items():
        print(f"  spare {name}: {', '.join(found)}")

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

    unlisted = [name for name in spares_changed if name not in used_spares]
    for name in unlisted[:10]:
        failures.append(f"spare {name} changed: {', '.join(spares_changed[name])}")
    if len(unlisted) > 10:
        failures.append(f"{len(unlisted) - 10} more spares changed")
    for name in sorted(used_spares - set(spares_changed)):
        failures.append(f"spare {name} is listed as used but did not change")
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
    parser.add_argument("--used-spares", help="file of a metal-only fix that lists the spares it used, first word a line")
    arguments = parser.parse_args()
    try:
        used_spares = set()
        if arguments.used_spares:
            with open(arguments.used_spares) as stream:
                used_spares = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
            if not used_spares:
                raise ValueError(f"{arguments.used_spares} lists no spare")
        classes = master_classes(arguments.lef)
        base = Layout(arguments.base)
        late = Layout(arguments.late)
        failures = compare(base, late, classes, arguments.banned, arguments.list, arguments.limit / 100,
                           frozenset(used_spares))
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
