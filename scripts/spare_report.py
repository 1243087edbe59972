#!/usr/bin/env python3
"""Spare-cell clusters of a placed llme_slice layout: mix, clocks, scan chains, ties and reach."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# One BLAS thread: numpy would otherwise start one a core at import, and the report uses none
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np

SPARE_NAME = re.compile(r"^spare_(\d{2})_(\d{2})$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
NOT_STANDARD = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")
TIE_CLASSES = {"CORE TIEHIGH": "hi", "CORE TIELOW": "lo"}
ROTATED = {"E", "W", "FE", "FW"}
READ_SECTIONS = ("COMPONENTS", "PINS", "NETS")
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "PROPERTY",
                      "MASKSHIFT", "GENERATE", "FOREIGN"}
UNIT_RADIUS = 10.0
WORST_SHOWN = 10
PORT = None


class ReportError(Exception):
    pass


def open_text(path):
    file = Path(path)
    if not file.is_file():
        raise ReportError(f"cannot read {path}: no such file")
    return open(file, errors="replace")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def is_standard(self):
        return self.kind is not None and self.kind.startswith("CORE") and self.kind not in NOT_STANDARD

    @property
    def is_flop(self):
        return "CLK" in self.pins and "GCLK" not in self.pins

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    """{master: Master} with class, size and signal pin directions."""
    masters = {}
    for path in paths:
        master = pin = None
        definitions = False
        with open_text(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if definitions or words[0] == "PROPERTYDEFINITIONS":
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if master is None:
                    if words[0] == "MACRO" and len(words) > 1:
                        master = Master(words[1])
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION" and len(words) > 1:
                        master.pins[pin] = words[1]
                    elif words[0] == "USE" and words[1:2] in (["POWER"], ["GROUND"]):
                        master.pins.pop(pin, None)
                        pin = "(supply)"
                    elif words[0] == "END" and len(words) == 2:
                        pin = None
                    continue
                if words[0] == "CLASS" and master.kind is None:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "END" and words[1:2] == [master.name]:
                    masters.setdefault(master.name, master)
                    master = None
        if master is not None:
            raise ReportError(f"{path}: macro {master.name} has no END")
    if not masters:
        raise ReportError("the LEFs hold no macro")
    for master in masters.values():
        master.pins.pop("(supply)", None)
        if master.kind is None or master.width is None:
            raise ReportError(f"LEF macro {master.name} has no class or size")
    return masters


class Layout:
    """Placed components, ports and net connections of a DEF."""

    def __init__(self, path, masters):
        self.path = str(path)
        self.masters = masters
        self.design = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.counts = {}
        self.nets = 0
        self._read()

    def _error(self, number, text):
        raise ReportError(f"{self.path} line {number}: {text}")

    def _read(self):
        section = skipped = None
        statement, first = [], 0
        in_properties = False
        with open_text(self.path) as stream:
            for number, line in enumerate(stream, 1):
                if section == "NETS" and in_properties:
                    if line.rstrip().endswith(";"):
                        in_properties = False
                        self._net(statement, first)
                        statement = []
                    continue
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if skipped:
                    if words[0] == "END" and words[1:2] == [skipped]:
                        skipped = None
                    continue
                if section is None:
                    if words[0] in READ_SECTIONS:
                        section = words[0]
                        if len(words) < 3 or not words[1].isdigit():
                            self._error(number, f"cannot read '{line.strip()}'")
                        self.counts[section] = int(words[1])
                    elif words[0] == "DESIGN" and len(words) > 1:
                        self.design = words[1]
                    elif words[0] == "UNITS" and len(words) > 3:
                        self.units = int(words[3])
                    elif len(words) > 2 and words[1].isdigit() and words[2] == ";":
                        skipped = words[0]
                    continue
                if words[0] == "END" and not statement:
                    if words[1:2] != [section]:
                        self._error(number, f"'{line.strip()}' inside {section}")
                    section = None
                    continue
                if not statement:
                    if words[0] != "-" or len(words) < 2:
                        self._error(number, f"cannot read '{line.strip()[:80]}' in {section}")
                    first = number
                if section == "NETS":
                    statement += words
                    if "+" in words and words[-1] != ";":
                        in_properties = True
                        continue
                    if words[-1] == ";":
                        self._net(statement, first)
                        statement = []
                    continue
                statement += words
                if words[-1] == ";":
                    if section == "COMPONENTS":
                        self._component(statement, first)
                    else:
                        self._port(statement, first)
                    statement = []
        if section or statement or skipped:
            raise ReportError(f"{self.path} ends inside {section or skipped}")
        if self.units is None:
            raise ReportError(f"{self.path} has no UNITS")
        for name in READ_SECTIONS:
            if name not in self.counts:
                raise ReportError(f"{self.path} has no {name} section")
        read = {"COMPONENTS": len(self.components), "PINS": len(self.ports), "NETS": self.nets}
        for name, count in read.items():
            if count != self.counts[name]:
                raise ReportError(f"{self.path}: {name} gives {self.counts[name]} statements, {count} were read")

    def _component(self, words, number):
        if len(words) < 4:
            self._error(number, f"cannot read component '{' '.join(words)}'")
        name, master_name = words[1].replace("\\", ""), words[2]
        master = self.masters.get(master_name)
        if master is None:
            self._error(number, f"no LEF gives master {master_name} of {name}")
        place = None
        index = 3
        while words[index] != ";":
            if words[index] != "+" or index + 1 >= len(words):
                self._error(number, f"cannot read component {name} at '{words[index]}'")
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                fields = words[index + 2:index + 7]
                if len(fields) < 5 or fields[0] != "(" or fields[3] != ")":
                    self._error(number, f"cannot read the place of component {name}")
                try:
                    place = (int(fields[1]), int(fields[2]), fields[4])
                except ValueError:
                    self._error(number, f"cannot read the place of component {name}")
                index += 7
            elif keyword == "UNPLACED" or keyword in COMPONENT_KEYWORDS:
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                self._error(number, f"cannot read component {name} at '+ {keyword}'")
        if name in self.components:
            self._error(number, f"component {name} is given twice")
        self.components[name] = (master, place)

    def _port(self, words, number):
        name = words[1].replace("\\", "")
        fields = {}
        for index in range(2, len(words) - 2):
            if words[index] == "+" and words[index + 1] in ("NET", "DIRECTION"):
                fields[words[index + 1]] = words[index + 2]
        if "DIRECTION" not in fields:
            self._error(number, f"port {name} has no direction")
        self.ports[name] = fields["DIRECTION"]

    def _net(self, words, number):
        name = words[1].replace("\\", "")
        self.nets += 1
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                self._error(number, f"cannot read a connection of net {name}")
            instance, pin = words[index + 1].replace("\\", ""), words[index + 2]
            index += 4
            if instance == "PIN":
                direction = self.ports.get(pin)
                if direction is None:
                    self._error(number, f"net {name} names port {pin}, which PINS does not hold")
                key = (PORT, pin)
                drives = direction == "INPUT"
            else:
                component = self.components.get(instance)
                if component is None:
                    self._error(number, f"net {name} names component {instance}, which COMPONENTS does not hold")
                direction = component[0].pins.get(pin)
                if direction is None:
                    self._error(number, f"net {name}: {component[0].name} has no signal pin {pin}")
                key = (instance, pin)
                drives = direction == "OUTPUT"
            self.pin_net[key] = name
            if drives:
                if name in self.driver:
                    self._error(number, f"net {name} has two drivers, {self.driver[name]} and {key}")
                self.driver[name] = key
            else:
                self.loads[name].append(key)
        if index >= len(words) or words[index] not in ("+", ";"):
            self._error(number, f"cannot read net {name} at '{' '.join(words[index:index + 4])}'")

    def master(self, instance):
        return self.components[instance][0]

    def centre(self, instance):
        master, place = self.components[instance]
        x, y, orientation = place
        width, height = master.width, master.height
        if orientation in ROTATED:
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2


def port_index(name, prefix):
    match = re.fullmatch(rf"{re.escape(prefix)}(?:\[(\d+)\])?", name)
    if not match:
        return None
    return int(match.group(1) or 0)


class Tracer:
    """Clock, scan-enable and scan-chain paths through buffers and inverters."""

    def __init__(self, layout, scan_in, scan_out):
        self.layout = layout
        self.scan_in = scan_in
        self.scan_out = scan_out

    def is_buffer(self, instance):
        master = self.layout.master(instance)
        return bool(BUFFER.match(master.name)) and master.inputs() == ["A"] and master.outputs() == ["Y"]

    def back(self, instance, pin, through_gates):
        """(port or (instance, pin) that drives the pin past buffers, clock gates passed)."""
        layout = self.layout
        net = layout.pin_net.get((instance, pin))
        gates, seen = [], set()
        while True:
            if net is None:
                return None, gates, f"{instance} {pin} is open"
            if net in seen:
                return None, gates, f"{instance} {pin} runs in a loop through {net}"
            seen.add(net)
            driver = layout.driver.get(net)
            if driver is None:
                return None, gates, f"net {net} has no driver"
            if driver[0] is PORT:
                return driver, gates, None
            master = layout.master(driver[0])
            if through_gates and GATE.match(master.name) and driver[1] == "GCLK":
                gates.append(driver[0])
                net = layout.pin_net.get((driver[0], "CLK"))
            elif self.is_buffer(driver[0]):
                net = layout.pin_net.get((driver[0], "A"))
            else:
                return driver, gates, None

    def forward(self, net):
        """Scan inputs and scan-out ports that a net reaches past buffers and inverters."""
        layout = self.layout
        found, stack, seen = [], [net], set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.loads.get(net, ()):
                if instance is PORT:
                    if port_index(pin, self.scan_out) is not None:
                        found.append((PORT, pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and self.is_buffer(instance):
                    stack.append(layout.pin_net.get((instance, "Y")))
        return found

    def chains(self):
        """{chain: (flops in order, scan-out port or None, how it breaks or None)}."""
        layout = self.layout
        chains = {}
        for port, direction in layout.ports.items():
            chain = port_index(port, self.scan_in)
            if chain is None or direction != "INPUT":
                continue
            flops, end, broken = [], None, None
            reached = self.forward(layout.pin_net.get((PORT, port)))
            seen = set()
            while True:
                ports = [pin for instance, pin in reached if instance is PORT]
                inputs = [instance for instance, _ in reached if instance is not PORT]
                if ports and not inputs and len(ports) == 1:
                    end = ports[0]
                    break
                if len(reached) != 1:
                    after = flops[-1] if flops else port
                    broken = f"after {after}, which reaches {len(reached)} scan inputs or outputs"
                    break
                flop = inputs[0]
                if flop in seen:
                    broken = f"in a loop at {flop}"
                    break
                seen.add(flop)
                flops.append(flop)
                reached = self.forward(layout.pin_net.get((flop, "QN")))
            chains[chain] = (flops, end, broken)
        return chains


def parse_mix(words):
    mix = {}
    for item in " ".join(words).split():
        master, _, count = item.rpartition(":")
        if not master or not count.isdigit() or int(count) < 1:
            raise ReportError(f"cannot read '{item}' in the mix (MASTER:COUNT)")
        mix[master] = mix.get(master, 0) + int(count)
    if not mix:
        raise ReportError("the mix is empty")
    return mix


def unit_of(name):
    match = re.match(r"^([^./]+)[./]", name)
    return match.group(1) if match else None


def table(header, rows, left=(0,)):
    """Columns sized to their widest entry, text columns aligned left."""
    rows = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return ["  ".join(value.ljust(width) if column in left else value.rjust(width)
                      for column, (value, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def describe(source):
    return f"port {source[1]}" if source[0] is PORT else f"{source[0]} {source[1]}"


def distance_text(value):
    return "none" if not np.isfinite(value) else f"{value:.2f}"


def report(arguments):
    lines, failures = [], []
    masters = read_lefs(arguments.lef)
    mix = parse_mix(arguments.mix)
    for master in mix:
        if master not in masters:
            raise ReportError(f"no LEF gives mix master {master}")
    layout = Layout(arguments.def_file, masters)
    for port in arguments.clocks + [arguments.scan_enable]:
        if port not in layout.ports:
            raise ReportError(f"{layout.path} has no port {port}")

    used = set()
    if arguments.used:
        for line in open_text(arguments.used):
            if line.strip() and not line.startswith("#"):
                used.add(line.split()[0])
        if not used:
            raise ReportError(f"{arguments.used} lists no spare cell")

    # Spares and clusters
    spares, odd_names = {}, []
    for name in layout.components:
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = match.group(1)
        elif name.startswith("spare_"):
            odd_names.append(name)
    if not spares:
        raise ReportError(f"{layout.path} has no spare cells (no instance named spare_CC_NN)")
    if odd_names:
        failures.append(f"{len(odd_names)} instances are named like spares but not as spare_CC_NN, "
                        f"first {', '.join(sorted(odd_names)[:5])}")
    unplaced = sorted(name for name, (master, place) in layout.components.items()
                      if place is None and (master.is_standard or master.kind == "BLOCK"))
    if unplaced:
        raise ReportError(f"{len(unplaced)} cells are not placed, first {', '.join(unplaced[:5])}")

    clusters = defaultdict(list)
    for name, cluster in sorted(spares.items()):
        clusters[cluster].append(name)
    centres, full, contents = {}, {}, {}
    for cluster, names in clusters.items():
        points = np.array([layout.centre(name) for name in names])
        centres[cluster] = points.mean(axis=0)
        contents[cluster] = Counter(layout.master(name).name for name in names)
        short = [f"{master} {contents[cluster][master]} of {count}"
                 for master, count in mix.items() if contents[cluster][master] < count]
        full[cluster] = not short and not any(name in used for name in names)
        if short:
            failures.append(f"cluster {cluster} is not full: {', '.join(short)}")

    title = f"Spare cells of {layout.design} in {layout.path}"
    lines += [title, ""]

    # Standard cells
    cells = [name for name, (master, _) in layout.components.items() if master.is_standard and name not in spares]
    points = np.array([layout.centre(name) for name in cells]).reshape(-1, 2)
    units = np.array([unit_of(name) or "" for name in cells])
    if not cells:
        failures.append(f"{layout.path} has no standard cells but the spares")
    lines.append(f"{len(spares)} spare cells in {len(clusters)} clusters, {sum(full.values())} full; "
                 f"{len(cells)} other standard cells")
    lines.append("")

    # By master
    placed = Counter(layout.master(name).name for name in spares)
    rows = [(master, count, count * len(clusters), placed[master]) for master, count in mix.items()]
    rows += [(master, 0, 0, placed[master]) for master in sorted(placed) if master not in mix]
    rows.append(("total", sum(mix.values()), sum(mix.values()) * len(clusters), len(spares)))
    lines.append("Spares by master")
    lines += table(("master", "per cluster", "expected", "placed"), rows)
    lines.append("")

    # Clusters and unit regions
    rows = []
    for cluster in sorted(clusters):
        near = np.hypot(*(points - centres[cluster]).T) <= UNIT_RADIUS if len(cells) else np.array([], bool)
        named = Counter(unit for unit in units[near] if unit)
        region = f"{named.most_common(1)[0][0]} ({named.most_common(1)[0][1]})" if named else "(no unit)"
        extra = sum(max(0, count - mix.get(master, 0)) for master, count in contents[cluster].items())
        rows.append((cluster, f"{centres[cluster][0]:.2f}", f"{centres[cluster][1]:.2f}", len(clusters[cluster]),
                     "yes" if full[cluster] else "no", extra, region))
    lines.append(f"Clusters (unit region: the unit with the most named cells within {UNIT_RADIUS:g} um)")
    lines += table(("cluster", "x (um)", "y (um)", "cells", "full", "extra", "unit region"), rows, (0, 6))
    lines.append("")

    # Spare flops: clock, scan enable, chain
    tracer = Tracer(layout, arguments.scan_in, arguments.scan_out)
    chains = tracer.chains()
    if not chains:
        failures.append(f"{layout.path} has no {arguments.scan_in} port to start a chain from")
    position = {}
    for chain, (flops, end, broken) in chains.items():
        if end is not None:
            for index, flop in enumerate(flops):
                position[flop] = (chain, index, len(flops))
    flops = sorted(name for name in spares if layout.master(name).is_flop)
    by_clock = defaultdict(list)
    by_chain = defaultdict(list)
    for flop in flops:
        source, gates, problem = tracer.back(flop, "CLK", through_gates=True)
        root = source[1] if source and source[0] is PORT else None
        if problem or root not in arguments.clocks:
            failures.append(f"spare flop {flop}: clock does not trace back to {' or '.join(arguments.clocks)} "
                            f"({problem or 'driven by ' + describe(source)})")
        elif gates:
            failures.append(f"spare flop {flop} is clocked through clock gate {gates[0]}")
        by_clock[root or "(none)"].append(flop)

        source, _, problem = tracer.back(flop, "SE", through_gates=False)
        if source != (PORT, arguments.scan_enable):
            failures.append(f"spare flop {flop}: SE does not trace back to {arguments.scan_enable} "
                            f"({problem or 'driven by ' + describe(source)})")

        if "SI" not in layout.master(flop).pins:
            failures.append(f"spare flop {flop} ({layout.master(flop).name}) has no scan input")
            continue
        source, _, problem = tracer.back(flop, "SI", through_gates=False)
        after = tracer.forward(layout.pin_net.get((flop, "QN")))
        outputs = [pin for instance, pin in after if instance is PORT]
        fed = source is not None and (
            (source[0] is PORT and port_index(source[1], arguments.scan_in) is not None)
            or (source[0] is not PORT and source[1] == "QN" and "SI" in layout.master(source[0]).pins))
        if outputs:
            chain = position.get(flop, (port_index(outputs[0], arguments.scan_out),))[0]
            failures.append(f"spare flop {flop} is last on chain {chain} (QN reaches {outputs[0]})")
        elif not fed:
            failures.append(f"spare flop {flop} is on no chain ({problem or 'SI is driven by ' + describe(source)})")
        elif not after:
            failures.append(f"spare flop {flop} is on no chain (QN drives no scan input)")
        elif flop not in position:
            failures.append(f"spare flop {flop} is on no chain that runs from a scan input port to a scan output port")
        if flop in position:
            by_chain[position[flop][0]].append(flop)

    lines.append("Spare flops by clock")
    rows = [(clock, len(names), " ".join(sorted({spares[name] for name in names})))
            for clock, names in sorted(by_clock.items())]
    lines += table(("clock", "flops", "clusters"), rows, (0, 2))
    lines.append("")
    pclk = arguments.clocks[-1]
    if len(by_clock.get(pclk, [])) != arguments.pclk_flops:
        failures.append(f"spare flops on {pclk}: {len(by_clock.get(pclk, []))}, expected {arguments.pclk_flops}")

    lines.append("Spare flops by chain")
    rows = []
    for chain in sorted(chains):
        members, end, broken = chains[chain]
        names = sorted(by_chain.get(chain, []), key=lambda name: position[name][1])
        clocks = sorted({clock for clock, flops_on in by_clock.items() for flop in flops_on if flop in names})
        rows.append((chain, len(members), len(names), " ".join(clocks) or "-",
                     ", ".join(f"{position[name][1] + 1}" for name in names) or "-",
                     end or f"breaks {broken}"))
    lines += table(("chain", "flops", "spares", "clock", "spare positions", "ends at"), rows, (0, 3, 4, 5))
    lines.append("")

    # Ties
    rows = []
    for cluster in sorted(clusters):
        tie_nets, loads = {}, Counter()
        for name in clusters[cluster]:
            level = TIE_CLASSES.get(layout.master(name).kind)
            if level is None:
                continue
            for pin in layout.master(name).outputs():
                net = layout.pin_net.get((name, pin))
                expected = f"spare_{cluster}_tie_{level}"
                if net != expected:
                    failures.append(f"tie cell {name} drives {net or 'no net'}, not {expected}")
                if net:
                    tie_nets[net] = (name, level)
        inputs_checked = outputs_open = 0
        for name in clusters[cluster]:
            master = layout.master(name)
            if master.kind in TIE_CLASSES or name in used:
                continue
            if master.is_flop:
                tied = {"D": "lo"}
            else:
                tied = {pin: None for pin in master.inputs()}
                for pin in master.outputs():
                    net = layout.pin_net.get((name, pin))
                    if net is None:
                        outputs_open += 1
                    else:
                        failures.append(f"spare gate {name} output {pin} is on net {net}, where it must be open")
            for pin, level in tied.items():
                inputs_checked += 1
                net = layout.pin_net.get((name, pin))
                if net is None:
                    failures.append(f"{name} input {pin} is open, not on a tie net of cluster {cluster}")
                elif net not in tie_nets:
                    failures.append(f"{name} input {pin} is on {net}, not on a tie net of cluster {cluster}")
                elif level and tie_nets[net][1] != level:
                    failures.append(f"{name} input {pin} is on {net}, not on the tie_{level} net "
                                    f"of cluster {cluster}")
                else:
                    loads[tie_nets[net][1]] += 1
        rows.append((cluster, loads["hi"], loads["lo"], inputs_checked, outputs_open))
    lines.append("Ties")
    lines += table(("cluster", "tie_hi loads", "tie_lo loads", "inputs", "outputs open"), rows)
    lines.append("")

    # Spares that a fix has used: each must have left its ties for a net of the design
    if used:
        rows = []
        for name in sorted(used):
            if name not in spares:
                failures.append(f"{name} is listed as used but is no spare cell of the layout")
                continue
            master = layout.master(name)
            nets = [layout.pin_net.get((name, pin)) for pin in master.inputs() + master.outputs()]
            taken = [net for net in nets if net and not re.fullmatch(r"spare_\d+_tie_(hi|lo)", net)]
            if not taken:
                failures.append(f"spare {name} is listed as used but only ties or nothing reach it")
            rows.append((spares[name], name, master.name, " ".join(sorted(set(taken))) or "-"))
        lines.append("Spares used")
        lines += table(("cluster", "cell", "master", "nets"), rows, (0, 1, 2, 3))
        lines.append("")

    # Distances to the full clusters
    full_clusters = sorted(cluster for cluster in clusters if full[cluster])
    if full_clusters and len(cells):
        targets = np.array([centres[cluster] for cluster in full_clusters])
        distances = np.hypot(points[:, None, 0] - targets[None, :, 0], points[:, None, 1] - targets[None, :, 1])
        order = np.argsort(distances, axis=1)[:, :2]
        nearest = distances[np.arange(len(cells)), order[:, 0]]
        if len(full_clusters) > 1:
            second = distances[np.arange(len(cells)), order[:, 1]]
        else:
            second = np.full(len(cells), np.inf)
    else:
        order = np.zeros((len(cells), 2), int)
        nearest = np.full(len(cells), np.inf)
        second = np.full(len(cells), np.inf)

    lines.append(f"Distance from each standard cell to the full clusters (um), {len(cells)} cells, "
                 f"{len(full_clusters)} full clusters")
    rows = []
    for label, quantile in (("median", 50), ("90%", 90), ("99%", 99), ("99.9%", 99.9), ("max", 100)):
        rows.append((label, distance_text(np.percentile(nearest, quantile)) if len(cells) else "-",
                     distance_text(np.percentile(second, quantile)) if len(cells) else "-"))
    if arguments.near is not None and arguments.second is not None:
        rows.append(("limit", f"{arguments.near:.2f}", f"{arguments.second:.2f}"))
        rows.append(("over limit", int((nearest > arguments.near).sum()), int((second > arguments.second).sum())))
    else:
        rows.append(("limit", "none", "none"))
    lines += table(("", "nearest", "second"), rows)
    lines.append("")

    lines.append("Cells by distance")
    step = 5.0
    edges = list(np.arange(0, (arguments.second if arguments.second is not None else float(np.max(second[np.isfinite(second)], initial=0.0))) + step, step))
    rows = []
    for low, high in zip(edges, edges[1:] + [np.inf]):
        band = f"{low:g} to {high:g}" if np.isfinite(high) else f"over {low:g}"
        rows.append((band, int(((nearest >= low) & (nearest < high)).sum()),
                     int(((second >= low) & (second < high)).sum())))
    lines += table(("um", "nearest", "second"), rows)
    lines.append("")

    # A cell that global placement left on a macro is named with it, since legalisation moves it off
    macros = []
    for name, (master, place) in layout.components.items():
        if master.kind == "BLOCK" and place:
            x, y = layout.centre(name)
            width, height = (master.height, master.width) if place[2] in ROTATED else (master.width, master.height)
            macros.append((name, x - width / 2, y - height / 2, x + width / 2, y + height / 2))

    def over_macro(x, y):
        inside = [name for name, left, bottom, right, top in macros if left <= x <= right and bottom <= y <= top]
        return inside[0] if inside else "-"

    for label, values, column in (("nearest", nearest, 0), ("second", second, 1)):
        lines.append(f"Worst cells, {label} full cluster")
        worst = np.argsort(-values, kind="stable")[:WORST_SHOWN]
        rows = []
        for index in worst:
            x, y = points[index]
            cluster = full_clusters[order[index, column]] if np.isfinite(values[index]) else "-"
            rows.append((cells[index], layout.master(cells[index]).name, f"{x:.2f}", f"{y:.2f}",
                         distance_text(values[index]), cluster, over_macro(x, y)))
        lines += table(("cell", "master", "x", "y", "distance", "cluster", "over macro"), rows, (0, 1, 6))
        lines.append("")

    for label, values, limit in (("nearest", nearest, arguments.near), ("second", second, arguments.second)):
        if limit is None:
            continue
        over = np.flatnonzero(values > limit)
        if len(over):
            worst = over[np.argmax(values[over])]
            on_macros = sum(over_macro(*points[index]) != "-" for index in over)
            failures.append(f"standard cells over {limit:g} um from the {label} full cluster: {len(over)}, "
                            f"worst {cells[worst]} at {distance_text(values[worst])} um"
                            + (f", {on_macros} of them over a macro" if on_macros else ""))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--mix", nargs="+", required=True, help="one cluster's cells, as MASTER:COUNT ...")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock ports, APB clock last")
    parser.add_argument("--near", type=float, help="most distance to the nearest full cluster, um; unbounded if left out")
    parser.add_argument("--second", type=float, help="most distance to the second full cluster, um; unbounded if left out")
    parser.add_argument("--used", help="file that lists the spare cells a fix has used, one a line, first word")
    parser.add_argument("--pclk-flops", type=int, required=True, help="spare flops on the APB clock")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", help="file that gets a copy of the report")
    arguments = parser.parse_args()

    try:
        lines, failures = report(arguments)
    except (ReportError, OSError, ValueError) as error:
        lines, failures = [], [str(error)]
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"spare report: {len(failures)} failures" if failures else "spare report: PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        Path(arguments.out).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
