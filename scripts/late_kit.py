#!/usr/bin/env python3
"""Builds the late kit update from the installed ASAP7 platform, and checks what it wrote."""

import argparse
import fnmatch
import gzip
import math
import os
import re
import sys
from pathlib import Path

# Wire capacitance per unit length, raised by layer. Resistance is unchanged.
CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# Liberty groups and release stamps, as the flow reads them. SIMPLE RVT FF also ships a later
# release (250407), which nothing else in the flow or in sign-off reads.
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
# Quoted strings and comments are skipped whole, so that a brace inside them does not count
LIBERTY_MARK = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
LIBRARY_HEADER = re.compile(r"^[ \t]*library[ \t]*\([^)]*\)[ \t]*\{", re.M)
CELL_HEADER = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^)"\s]+)"?[ \t]*\)[ \t]*\{', re.M)
TABLE_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)\b")
LAYER_RC = re.compile(r"^(set_layer_rc -layer (\S+) -resistance \S+ -capacitance )(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc -(?:signal|clock) -resistance \S+ -capacitance )(\S+)(.*)$")
RELATIVE_TOLERANCE = 1e-5


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


# Liberty

def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for mark in LIBERTY_MARK.finditer(text, start):
        token = mark.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return mark.end()
    fail(f"unbalanced braces after offset {start}")


def cell_names(text):
    return [match.group(1) for match in CELL_HEADER.finditer(text)]


def is_banned(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def without_cells(text, patterns):
    """The Liberty text with every cell group whose name matches a pattern cut out."""
    pieces = []
    removed = []
    kept_from = 0
    for match in CELL_HEADER.finditer(text):
        if match.start() < kept_from or not is_banned(match.group(1), patterns):
            continue
        end = group_end(text, match.end() - 1)
        line_start = text.rfind("\n", 0, match.start()) + 1
        pieces.append(text[kept_from:line_start])
        kept_from = end + 1 if text.startswith("\n", end) else end
        removed.append(match.group(1))
    pieces.append(text[kept_from:])
    return "".join(pieces), removed


def liberty_sources(kit, corners, flavours):
    sources = []
    for corner in corners:
        for flavour in flavours:
            for group, stamp in LIBERTY_GROUPS.items():
                stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{stamp}.lib"
                found = [path for path in (kit / "lib/NLDM" / stem, kit / "lib/NLDM" / f"{stem}.gz") if path.exists()]
                if not found:
                    fail(f"the kit has no {stem}")
                sources.append(found[0])
    return sources


def output_name(source):
    return source.name[:-3] if source.suffix == ".gz" else source.name


def build_liberty(sources, out, patterns):
    summary = []
    matched = set()
    for source in sources:
        text = read_text(source)
        kept, removed = without_cells(text, patterns)
        (out / "lib" / output_name(source)).write_text(kept)
        matched.update(pattern for pattern in patterns for name in removed if fnmatch.fnmatchcase(name, pattern))
        summary.append((output_name(source), removed))
    unmatched = sorted(set(patterns) - matched)
    if unmatched:
        fail(f"banned patterns that match no cell of the kit: {' '.join(unmatched)}")
    return summary


def check_liberty(sources, out, patterns):
    for source in sources:
        written = out / "lib" / output_name(source)
        if not written.exists():
            fail(f"{written} is missing")
        before = cell_names(read_text(source))
        after = cell_names(written.read_text())
        left = [name for name in after if is_banned(name, patterns)]
        if left:
            fail(f"{written.name} still holds banned cells: {' '.join(left)}")
        expected = [name for name in before if not is_banned(name, patterns)]
        if after != expected:
            lost = sorted(set(expected) - set(after))
            fail(f"{written.name} lost cells that are not banned: {' '.join(lost[:10])}")
        text = written.read_text()
        library = LIBRARY_HEADER.search(text)
        if not library or group_end(text, library.end() - 1) < len(text.rstrip()):
            fail(f"{written.name}: text follows the end of the library group")


# Extraction rules

def routing_layers(kit):
    """Routing layers of the technology LEF in order, so that rule table 'Metal N' is layers[N - 1]."""
    layers = []
    name = None
    for line in (kit / TECH_LEF).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers.append(name)
    for index, layer in enumerate(CAPACITANCE_SCALE):
        if index >= len(layers) or layers[index] != layer:
            fail(f"routing layer {index + 1} of the technology LEF is not {layer}: {layers}")
    return layers


def scaled_number(text, factor):
    value = float(text)
    return text if value == 0 else f"{value * factor:.6g}"


def scale_rules(lines, layers):
    """Coupling and fringe columns of each capacitance table times its layer's factor."""
    written = []
    scaled = {layer: 0 for layer in CAPACITANCE_SCALE}
    factor = 1.0
    layer = None
    for line in lines:
        header = TABLE_HEADER.match(line)
        if header:
            layer = layers[int(header.group(1)) - 1]
            factor = 1.0 if header.group(2) == "RESOVER" else CAPACITANCE_SCALE.get(layer, 1.0)
        words = line.split()
        if factor != 1.0 and len(words) == 4 and not line[:1].isalpha():
            distance, coupling, fringe, resistance = words
            new = [scaled_number(coupling, factor), scaled_number(fringe, factor)]
            scaled[layer] += (new[0] != coupling) + (new[1] != fringe)
            line = " ".join([distance, *new, resistance])
        written.append(line)
    return written, scaled


def check_rules(source_lines, written_lines, layers):
    if len(source_lines) != len(written_lines):
        fail("the extraction rules changed length")
    factor = 1.0
    layer = None
    changed = {layer: 0 for layer in CAPACITANCE_SCALE}
    for number, (old, new) in enumerate(zip(source_lines, written_lines), 1):
        header = TABLE_HEADER.match(old)
        if header:
            layer = layers[int(header.group(1)) - 1]
            factor = 1.0 if header.group(2) == "RESOVER" else CAPACITANCE_SCALE.get(layer, 1.0)
        if old == new:
            continue
        before, after = old.split(), new.split()
        if factor == 1.0 or len(before) != 4 or len(after) != 4:
            fail(f"rules line {number} changed where nothing is scaled: '{old}' to '{new}'")
        if before[0] != after[0] or before[3] != after[3]:
            fail(f"rules line {number}: distance or resistance changed")
        for column in (1, 2):
            wanted = float(before[column]) * factor
            if not math.isclose(float(after[column]), wanted, rel_tol=RELATIVE_TOLERANCE):
                fail(f"rules line {number}: {after[column]} is not {before[column]} times {factor}")
        changed[layer] += 1
    unscaled = [layer for layer, count in changed.items() if count == 0]
    if unscaled:
        fail(f"no capacitance of {' '.join(unscaled)} was scaled in the extraction rules")
    return changed


# Layer RC of the flow

def scale_layer_rc(lines):
    written = []
    for line in lines:
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer and layer.group(2) in CAPACITANCE_SCALE:
            line = layer.group(1) + scaled_number(layer.group(3), CAPACITANCE_SCALE[layer.group(2)]) + layer.group(4)
        elif wire:
            line = wire.group(1) + scaled_number(wire.group(2), max(CAPACITANCE_SCALE.values())) + wire.group(3)
        written.append(line)
    return written


def check_layer_rc(source_lines, written_lines):
    if len(source_lines) != len(written_lines):
        fail("the layer RC script changed length")
    seen = set()
    for old, new in zip(source_lines, written_lines):
        layer = LAYER_RC.match(old)
        wire = WIRE_RC.match(old)
        if layer and layer.group(2) in CAPACITANCE_SCALE:
            factor = CAPACITANCE_SCALE[layer.group(2)]
            seen.add(layer.group(2))
        elif wire:
            factor = max(CAPACITANCE_SCALE.values())
        else:
            if old != new:
                fail(f"layer RC line changed where nothing is scaled: '{old}'")
            continue
        match = (LAYER_RC if layer else WIRE_RC).match(new)
        if not match or match.group(1) != (layer or wire).group(1):
            fail(f"layer RC line lost its form or its resistance: '{new}'")
        old_value = float((layer or wire).group(3 if layer else 2))
        new_value = float(match.group(3 if layer else 2))
        if not math.isclose(new_value, old_value * factor, rel_tol=RELATIVE_TOLERANCE):
            fail(f"layer RC: '{new}' is not the kit's value times {factor}")
    missing = sorted(set(CAPACITANCE_SCALE) - seen)
    if missing:
        fail(f"the layer RC script sets no capacitance for {' '.join(missing)}")


# Build and check

def build(kit, out, patterns, corners, flavours):
    (out / "lib").mkdir(parents=True, exist_ok=True)
    sources = liberty_sources(kit, corners, flavours)
    liberty_summary = build_liberty(sources, out, patterns)

    layers = routing_layers(kit)
    rules = (kit / "rcx_patterns.rules").read_text().splitlines()
    scaled_rules, counts = scale_rules(rules, layers)
    (out / "rcx_patterns.rules").write_text("\n".join(scaled_rules) + "\n")

    layer_rc = (kit / "setRC.tcl").read_text().splitlines()
    (out / "setRC.tcl").write_text("\n".join(scale_layer_rc(layer_rc)) + "\n")

    check(kit, out, patterns, corners, flavours)
    write_manifest(kit, out, patterns, liberty_summary, counts)


def check(kit, out, patterns, corners, flavours):
    sources = liberty_sources(kit, corners, flavours)
    check_liberty(sources, out, patterns)
    layers = routing_layers(kit)
    rules = (kit / "rcx_patterns.rules").read_text().splitlines()
    check_rules(rules, (out / "rcx_patterns.rules").read_text().splitlines(), layers)
    layer_rc = (kit / "setRC.tcl").read_text().splitlines()
    check_layer_rc(layer_rc, (out / "setRC.tcl").read_text().splitlines())


def write_manifest(kit, out, patterns, liberty_summary, counts):
    by_group = {}
    for name, removed in liberty_summary:
        group = name.split("_")[1]
        by_group.setdefault(group, set()).update(cell.rsplit("_ASAP7_", 1)[0] for cell in removed)
    lines = [
        f"Late kit update of {kit}, written by scripts/late_kit.py",
        "",
        f"Liberty: {len(liberty_summary)} files in lib/, the kit's SS, TT and FF files for RVT, LVT and SLVT,",
        "each without the cells that match these patterns:",
        f"  {' '.join(patterns)}",
        "Cells removed from every corner and Vt:",
    ]
    for group, names in by_group.items():
        lines.append(f"  {group}: {' '.join(sorted(names)) or 'none'}")
    lines += ["", "Wire capacitance per unit length, resistance unchanged:"]
    for layer, factor in CAPACITANCE_SCALE.items():
        lines.append(f"  {layer} x {factor:.2f}: {counts[layer]} values in rcx_patterns.rules, and set_layer_rc in setRC.tcl")
    lines += [
        f"  set_wire_rc -signal and -clock x {max(CAPACITANCE_SCALE.values()):.2f}, the larger factor, "
        "because each stands for a mix of layers",
        "  M8, M9, Pad, vias and every resistance as in the kit",
    ]
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--banned", nargs="+", required=True, help="cell name patterns, such as FAx1_*")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--flavours", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--check-only", action="store_true", help="check a late kit that is already built")
    arguments = parser.parse_args()
    try:
        if arguments.check_only:
            check(arguments.kit, arguments.out, arguments.banned, arguments.corners, arguments.flavours)
        else:
            build(arguments.kit, arguments.out, arguments.banned, arguments.corners, arguments.flavours)
    except (KitError, OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print(f"late kit in {arguments.out}: {len(arguments.corners) * len(arguments.flavours) * len(LIBERTY_GROUPS)} "
          "Liberty files, extraction rules and layer RC checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
