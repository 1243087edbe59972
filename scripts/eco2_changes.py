#!/usr/bin/env python3
"""Change report of a metal-only fix: the fix's DEF against the layout it started from.

Fails unless no cell is added, removed, moved, resized or swapped, the special nets are
unchanged, the nets whose pins or wiring changed are exactly those of the fix's list, every
changed shape lies on the allowed layers, each tapped net keeps all of its old wiring, and every
spare cell and tie net is dont_touch in the fix's database.

    eco2_changes.py --start late.def --fix eco2.def --nets eco2_nets.txt --flags flags.txt \
        [--layers M1 M2 ...]
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
VIA_NAME = re.compile(r"^VIA(\d)(\d)")
DEFAULT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"]


class ChangeError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ChangeError(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise ChangeError(f"cannot read {path}: {error.strerror}")
    components = {}
    for entry in re.split(r"\n\s*-\s+", section(text, "COMPONENTS", path))[1:]:
        fields = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not place:
            raise ChangeError(f"{path}: component {fields[0]} is not placed")
        components[fields[0]] = (fields[1], place.group(2), place.group(3), place.group(4))
    nets = {}
    for entry in re.split(r"\n\s*-\s+", section(text, "NETS", path))[1:]:
        entry = entry.rstrip().rstrip(";")
        name = entry.split(None, 1)[0]
        head, _, routing = entry.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        elements = Counter(" ".join(statement.split()) for statement in re.split(r"\bNEW\b", routing) if statement.strip())
        nets[name] = (pins, elements)
    vias = {}
    for entry in re.split(r"\n\s*-\s+", section(text, "VIAS", path) if re.search(r"^VIAS\s", text, re.M) else "")[1:]:
        name = entry.split(None, 1)[0]
        vias[name] = set(re.findall(r"\b([MV]\d)\b", entry))
    return components, section(text, "SPECIALNETS", path), nets, vias


def element_layers(element, vias):
    tokens = element.split()
    if not tokens:
        return set()
    layers = {tokens[0]}
    last = tokens[-1]
    if last not in (")",) and not last.lstrip("-").isdigit() and last != "*":
        match = VIA_NAME.match(last)
        if match:
            low, high = int(match.group(1)), int(match.group(2))
            layers |= {f"M{low}", f"M{high}", f"V{low}"}
        elif last in vias:
            layers |= vias[last]
        else:
            raise ChangeError(f"via {last} is neither a kit via nor in the DEF's VIAS section")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--nets", required=True, help="the fix script's list: net kind length top_layer")
    parser.add_argument("--flags", required=True, help="dont_touch of every spare cell and tie net")
    parser.add_argument("--layers", nargs="+", default=DEFAULT_LAYERS)
    args = parser.parse_args()
    failures = []
    try:
        start_cells, start_special, start_nets, start_vias = read_def(args.start)
        fix_cells, fix_special, fix_nets, fix_vias = read_def(args.fix)
        vias = {**start_vias, **fix_vias}
        listed = {}
        for line in open(args.nets):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ChangeError(f"{args.nets}: cannot read '{line.strip()}'")
            listed[fields[0]] = (fields[1], float(fields[2]), fields[3])
        if not listed:
            raise ChangeError(f"{args.nets} lists no net")
        flags = {}
        for line in open(args.flags):
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                raise ChangeError(f"{args.flags}: cannot read '{line.strip()}'")
            flags[(fields[0], fields[1])] = fields[2] == "1"
        if not flags:
            raise ChangeError(f"{args.flags} lists nothing")
    except (ChangeError, OSError, ValueError) as error:
        print(f"eco2_changes: FAIL: {error}")
        return 1

    # Cells
    added = sorted(set(fix_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(fix_cells))
    resized = sorted(name for name in set(start_cells) & set(fix_cells) if start_cells[name][0] != fix_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(fix_cells) if start_cells[name][1:] != fix_cells[name][1:])
    print(f"Cells: {len(start_cells)} in the start, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized or swapped, {len(moved)} moved")
    for kind, names in (("added", added), ("removed", removed), ("resized or swapped", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {kind}, first {names[0]}")
    if start_special != fix_special:
        failures.append("the special nets (supply grid) changed")
    else:
        print("Special nets: unchanged")

    # Nets
    changed = {}
    for name in sorted(set(start_nets) | set(fix_nets)):
        before = start_nets.get(name, (frozenset(), Counter()))
        after = fix_nets.get(name, (frozenset(), Counter()))
        if before[0] != after[0] or before[1] != after[1]:
            changed[name] = (before, after)
    print(f"Nets with changed pins or wiring: {len(changed)}, listed by the fix: {len(listed)}")
    for name in sorted(set(changed) - set(listed)):
        failures.append(f"net {name} changed but the fix does not list it")
    for name in sorted(set(listed) - set(changed)):
        failures.append(f"net {name} is listed by the fix but unchanged")

    layers_changed = Counter()
    print(f"\n{'net':<36} {'kind':<7} {'length um':>9}  {'old':>4} {'new':>4} {'kept':>4}  layers changed")
    for name, (before, after) in sorted(changed.items()):
        old, new = before[1], after[1]
        gone = old - new
        came = new - old
        layers = set()
        try:
            for element in list(gone) + list(came):
                layers |= element_layers(element, vias)
        except ChangeError as error:
            failures.append(str(error))
        for layer in layers:
            layers_changed[layer] += 1
        kind, length, _ = listed.get(name, ("?", 0.0, "?"))
        kept = sum((old & new).values())
        print(f"{name:<36} {kind:<7} {length:>9.2f}  {sum(old.values()):>4} {sum(new.values()):>4} {kept:>4}  "
              f"{' '.join(sorted(layers)) or '-'}")
        outside = sorted(layers - set(args.layers))
        if outside:
            failures.append(f"net {name} changed shapes on {' '.join(outside)}")
        if kind == "tapped" and gone:
            failures.append(f"tapped net {name} lost {sum(gone.values())} of its old wiring statements")
    print(f"\nLayers with changed shapes: {' '.join(f'{layer} ({count})' for layer, count in sorted(layers_changed.items())) or 'none'}")

    # Spares used, by cluster and type, and the flags of the rest
    tie_nets = {name for name in fix_nets if re.match(r"^spare_\d+_tie_(hi|lo)$", name)}
    used = defaultdict(list)
    for name, (pins, _) in fix_nets.items():
        if name in tie_nets:
            continue
        for instance, pin in pins:
            match = SPARE.match(instance)
            if match and not fix_cells[instance][0].startswith("SDF") and instance not in used.get(match.group(1), []):
                used[match.group(1)].append(instance)
    used_names = {instance for names in used.values() for instance in names}
    print("\nSpares used:")
    for cluster, names in sorted(used.items()):
        print(f"  cluster {cluster}: " + ", ".join(f"{name} ({fix_cells[name][0]})" for name in sorted(names)))
    spares = [name for name in fix_cells if SPARE.match(name)]
    free = [name for name in spares if ("cell", name) not in flags]
    missing_ties = [name for name in tie_nets if ("net", name) not in flags]
    if free or missing_ties:
        failures.append(f"the flags list misses {len(free)} spare cells and {len(missing_ties)} tie nets")
    loose = sorted(name for name in spares if not flags.get(("cell", name), False))
    loose_ties = sorted(name for name in tie_nets if not flags.get(("net", name), False))
    print(f"dont_touch: {len(spares) - len(loose)} of {len(spares)} spare cells "
          f"({len(spares) - len(used_names)} unused), {len(tie_nets) - len(loose_ties)} of {len(tie_nets)} tie nets")
    for name in loose:
        failures.append(f"spare {name}{' (unused)' if name not in used_names else ''} is not dont_touch")
    for name in loose_ties:
        failures.append(f"tie net {name} is not dont_touch")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("\nPASS: metal-only change within the allowed layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
