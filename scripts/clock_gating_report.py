#!/usr/bin/env python3
"""Clock gates and gated flops of llme_slice by unit, from a flat gate-level netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOP = "llme_slice"
CLOCKS = ("clk", "pclk")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?({NAME})\s*\((.*)\)$", re.S)
PIN = re.compile(r"^\.([A-Za-z_]\w*)\s*\(([^()]*)\)$")
SIMPLE_NET = re.compile(rf"^{NAME}(?:\s*\[\s*\d+\s*\])?$")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
NO_UNIT = "(no unit)"


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if not SIMPLE_NET.match(text):
        return None
    if text.startswith("\\"):
        return re.sub(r"\s+", "", text[1:])
    return re.sub(r"\s+", "", text)


def split_connections(text):
    items, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            items.append(text[start:position])
            start = position + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def read_module(path):
    """Instances {name: (cell, {pin: net}, line)}, input ports and net aliases of the top module."""
    file = Path(path)
    if not file.is_file():
        raise NetlistError(f"{path} is missing")
    text = file.read_text(errors="replace")
    if not text.strip():
        raise NetlistError(f"{path} is empty")

    # Blank out comments but keep their newlines, so that line numbers stay right
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)

    header = re.search(rf"\bmodule\s+{TOP}\s*[(;#]", text)
    if not header:
        raise NetlistError(f"{path} has no module {TOP}")
    end = re.compile(r"\bendmodule\b").search(text, header.end())
    if not end:
        raise NetlistError(f"{path}: module {TOP} has no endmodule")
    body_start = text.index(";", header.end()) + 1
    line = text.count("\n", 0, body_start) + 1

    instances, inputs, aliases = {}, set(), {}
    for statement in text[body_start:end.start()].split(";"):
        first_line = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]

        if keyword in DECLARATIONS:
            if keyword == "input":
                names = re.sub(r"^input\s+(\[[^]]*\]\s*)?", "", statement)
                inputs.update(net_name(name) for name in names.split(","))
            continue

        if keyword == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise NetlistError(f"line {first_line}: cannot parse '{statement[:80]}'")
            target, source = net_name(match.group(1)), net_name(match.group(2))
            if target and source:
                aliases[target] = source
            continue

        match = INSTANCE.match(statement)
        pins = {}
        if match:
            for item in split_connections(match.group(3)):
                pin = PIN.match(item)
                if not pin:
                    match = None
                    break
                pins[pin.group(1)] = net_name(pin.group(2))
        if not match:
            raise NetlistError(f"line {first_line}: cannot parse '{' '.join(statement.split())[:80]}'")
        name = match.group(2).lstrip("\\")
        instances[name] = (match.group(1), pins, first_line)
    return instances, inputs, aliases


def clock_sources(instances, inputs, aliases):
    """{flop: (root clock, first clock gate or None)} for every flop."""
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    traced = {}

    def trace(net, flop):
        path = []
        while True:
            if net in traced:
                result = traced[net]
                break
            if net in path:
                raise NetlistError(f"{flop}: its clock runs in a loop through {net}")
            path.append(net)
            if net in CLOCKS and net in inputs:
                result = (net, None)
                break
            if net in aliases:
                net = aliases[net]
                continue
            driver = drivers.get(net)
            if driver is None:
                where = "an input port" if net in inputs else "nothing"
                raise NetlistError(f"{flop}: clock net {net} is driven by {where}, not by clk, pclk or a clock gate")
            cell, pins, _ = instances[driver]
            if GATE.match(cell):
                root, _ = trace(pins.get("CLK"), driver)
                result = (root, driver)
                break
            if not BUFFER.match(cell) or not pins.get("A"):
                raise NetlistError(f"{flop}: clock net {net} is driven by {driver} ({cell}), "
                                   "not by a buffer, an inverter or a clock gate")
            net = pins["A"]
        for step in path:
            traced[step] = result
        return result

    sources = {}
    for name, (cell, pins, line) in instances.items():
        if FLOP.match(cell):
            if not pins.get("CLK"):
                raise NetlistError(f"{name} (line {line}) has no clock connected")
            sources[name] = trace(pins["CLK"], name)
    return sources


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else NO_UNIT


def report(instances, sources):
    columns = ("cells", "flops", "gates", "gated", "direct", "pclk")
    rows = defaultdict(Counter)
    for name, (cell, _, _) in instances.items():
        row = rows[unit_of(name)]
        row["cells"] += 1
        if GATE.match(cell):
            row["gates"] += 1
    for name, (root, gate) in sources.items():
        row = rows[unit_of(name)]
        row["flops"] += 1
        if root == "pclk":
            row["pclk"] += 1
        elif gate:
            row["gated"] += 1
        else:
            row["direct"] += 1
    units = sorted(unit for unit in rows if unit != NO_UNIT)
    if NO_UNIT in rows:
        units.append(NO_UNIT)
    rows["total"] = sum((rows[unit] for unit in units), Counter())

    lines = [f"{'unit':20}" + "".join(f"{column:>8}" for column in columns) + "  gated share of clk flops"]
    for unit in units + ["total"]:
        row = rows[unit]
        clocked = row["gated"] + row["direct"]
        share = f"{100 * row['gated'] / clocked:.1f}%" if clocked else "-"
        lines.append(f"{unit:20}" + "".join(f"{row[column]:8d}" for column in columns) + f"  {share:>8}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        instances, inputs, aliases = read_module(args.netlist)
        sources = clock_sources(instances, inputs, aliases)
    except NetlistError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    if not sources:
        print(f"FAIL: {args.netlist} holds no flops", file=sys.stderr)
        return 1
    print(f"{args.netlist}: {len(instances)} cells, {len(sources)} flops")
    print(report(instances, sources))
    return 0


if __name__ == "__main__":
    sys.exit(main())
