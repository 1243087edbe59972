#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist in simulation."""

import argparse
import os
import re
import signal
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_")
INVERTING = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/                 # space and comments
    | (\\\S+)                                 # escaped name
    | ([A-Za-z_][A-Za-z0-9_$]*)                # name
    | (\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+ | \d+)   # number
    | ([()\[\]{},.;:=])                        # symbol
    """, re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


def tokens_of(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped[1:]))
        elif word is not None:
            tokens.append(("name", word))
        elif number is not None:
            tokens.append(("number", number))
        elif symbol is not None:
            tokens.append(("symbol", symbol))
        position = match.end()
    return tokens


class Netlist:
    """A flat gate-level module: ports, and instances with their pin connections."""

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self._read(Path(path).read_text())
        self.named_by = defaultdict(list)
        for target in self.aliases:
            self.named_by[self.resolve(target)].append(target)

    def _read(self, text):
        tokens = tokens_of(text)
        statements = []
        current = []
        for token in tokens:
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
            elif token == ("name", "endmodule"):
                if current:
                    raise NetlistError(f"statement without ';' before endmodule: {self._show(current)}")
            else:
                current.append(token)
        if current:
            raise NetlistError(f"text after the last statement: {self._show(current)}")
        if not statements or statements[0][:1] != [("name", "module")]:
            raise NetlistError("no module header")
        for statement in statements[1:]:
            if not statement:
                raise NetlistError("empty statement")
            keyword = statement[0][1]
            if keyword in DECLARATIONS:
                self._declaration(statement)
            elif keyword == "assign":
                self._assign(statement)
            elif keyword == "module":
                raise NetlistError("more than one module, where a flat netlist was expected")
            elif statement[0][0] == "name" and len(statement) >= 4 and statement[1][0] == "name":
                self._instance(statement)
            else:
                raise NetlistError(f"unknown statement: {self._show(statement)}")

    @staticmethod
    def _show(statement):
        return " ".join(value for _, value in statement)[:120]

    def _declaration(self, statement):
        keyword = statement[0][1]
        rest = statement[1:]
        width = 1
        if rest[:1] == [("symbol", "[")]:
            if len(rest) < 5 or rest[2] != ("symbol", ":") or rest[4] != ("symbol", "]"):
                raise NetlistError(f"unread range: {self._show(statement)}")
            width = abs(int(rest[1][1]) - int(rest[3][1])) + 1
            rest = rest[5:]
        names = [value for kind, value in rest if kind == "name"]
        if not names or len(names) != len([t for t in rest if t != ("symbol", ",")]):
            raise NetlistError(f"unread declaration: {self._show(statement)}")
        if keyword != "wire":
            for name in names:
                self.ports[name] = (keyword, width)

    def _net(self, tokens):
        """Net names of a connection: a name, a bit of a bus, a constant or a concatenation."""
        if not tokens:
            return []
        if tokens[0] == ("symbol", "{") and tokens[-1] == ("symbol", "}"):
            nets = []
            part = []
            for token in tokens[1:-1] + [("symbol", ",")]:
                if token == ("symbol", ","):
                    nets.extend(self._net(part))
                    part = []
                else:
                    part.append(token)
            return nets
        if len(tokens) == 1 and tokens[0][0] == "number":
            return [None]
        if len(tokens) == 1 and tokens[0][0] == "name":
            return [tokens[0][1]]
        if (len(tokens) == 4 and tokens[0][0] == "name" and tokens[1] == ("symbol", "[")
                and tokens[2][0] == "number" and tokens[3] == ("symbol", "]")):
            return [f"{tokens[0][1]}[{tokens[2][1]}]"]
        raise NetlistError(f"unread connection: {self._show(tokens)}")

    def _assign(self, statement):
        if ("symbol", "=") not in statement:
            raise NetlistError(f"unread assign: {self._show(statement)}")
        split = statement.index(("symbol", "="))
        left = self._net(statement[1:split])
        right = self._net(statement[split + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {self._show(statement)}")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases[target] = source

    def _instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        body = statement[2:]
        if body[0] != ("symbol", "(") or body[-1] != ("symbol", ")"):
            raise NetlistError(f"unread instance: {self._show(statement)}")
        pins = {}
        index = 1
        while index < len(body) - 1:
            if body[index] == ("symbol", ","):
                index += 1
                continue
            if body[index] != ("symbol", ".") or body[index + 1][0] != "name" or body[index + 2] != ("symbol", "("):
                raise NetlistError(f"unread pin of {name}: {self._show(body[index:index + 6])}")
            pin = body[index + 1][1]
            depth = 1
            end = index + 3
            while depth:
                if end >= len(body):
                    raise NetlistError(f"unclosed pin {pin} of {name}")
                if body[end] == ("symbol", "("):
                    depth += 1
                elif body[end] == ("symbol", ")"):
                    depth -= 1
                end += 1
            pins[pin] = self._net(body[index + 3:end - 1])
            index = end
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)
        for pin, nets in pins.items():
            if self._is_output(master, pin):
                continue
            for net in nets:
                if net is not None:
                    self.loads[net].append((name, pin))

    @staticmethod
    def _is_output(master, pin):
        if "_ASAP7_75t_" in master:
            return pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN")
        return pin in ("rd_out", "rdata_out")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def loads_of(self, net):
        """Loads of a net, with the ports that an assign or the net's own name puts on it."""
        net = self.resolve(net)
        found = list(self.loads.get(net, []))
        for target in self.named_by.get(net, []):
            found.extend(self.loads.get(target, []))
            found.append((None, target))
        found.append((None, net))
        return found


def next_in_chain(netlist, net, scan_out_port):
    """Scan inputs and scan outputs behind a net, through buffers and inverters."""
    endpoints = []
    front = [(net, 0)]
    for _ in range(32):
        following = []
        for current, inversions in front:
            for instance, pin in netlist.loads_of(current):
                if instance is None:
                    if pin.startswith(scan_out_port + "["):
                        endpoints.append(("port", pin, inversions))
                    continue
                master, pins = netlist.instances[instance]
                if pin == "SI" and SCAN_FLOP.match(master):
                    endpoints.append(("flop", instance, inversions))
                elif pin == "A" and PASS_THROUGH.match(master):
                    for output in pins.get("Y", []):
                        if output is not None:
                            following.append((output, inversions + bool(INVERTING.match(master))))
        front = following
        if not front:
            break
    return sorted(set(endpoints))


def trace_chains(netlist, scan_in_port, scan_out_port):
    if scan_in_port not in netlist.ports or scan_out_port not in netlist.ports:
        raise NetlistError(f"the netlist has no ports {scan_in_port} and {scan_out_port}")
    count = netlist.ports[scan_in_port][1]
    if netlist.ports[scan_out_port][1] != count:
        raise NetlistError(f"{scan_in_port} and {scan_out_port} differ in width")
    chains = []
    seen = {}
    for chain in range(count):
        net = f"{scan_in_port}[{chain}]"
        length = 0
        inversions = 0
        while True:
            endpoints = next_in_chain(netlist, net, scan_out_port)
            if len(endpoints) != 1:
                where = f"{scan_in_port}[{chain}]" if length == 0 else f"flop {length}"
                what = "nothing" if not endpoints else ", ".join(e[1] for e in endpoints)
                raise NetlistError(f"chain {chain} reaches {what} after {where}")
            kind, name, extra = endpoints[0]
            inversions += extra
            if kind == "port":
                if name != f"{scan_out_port}[{chain}]":
                    raise NetlistError(f"chain {chain} ends on {name}")
                break
            if name in seen:
                raise NetlistError(f"chain {chain} runs into {name}, already in chain {seen[name]}")
            seen[name] = chain
            length += 1
            inversions += 1
            outputs = [n for n in netlist.instances[name][1].get("QN", []) if n is not None]
            if not outputs:
                raise NetlistError(f"chain {chain} stops at {name}, whose QN is open")
            net = outputs[0]
        if length == 0:
            raise NetlistError(f"chain {chain} holds no flop")
        chains.append((length, inversions % 2 == 1))
    unchained = [name for name, (master, _) in netlist.instances.items()
                 if SCAN_FLOP.match(master) and name not in seen]
    if unchained:
        raise NetlistError(f"{len(unchained)} scan flops are in no chain, {unchained[0]} among them")
    return chains


def read_stitch_log(path, count):
    """Chain lengths and inversions as the stitching stage reported them."""
    reported = {}
    pattern = re.compile(r"^scan: chain\s+(\d+) holds\s+(\d+) flops(?: \(\d+ spare\))?, and (inverts|does not invert)$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            reported[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverts")
    missing = [chain for chain in range(count) if chain not in reported]
    if missing:
        raise NetlistError(f"{path} reports no chain {missing[0]}")
    return reported


def write_bench_parameters(path, chains, margin):
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join("1'b1" if inverts else "1'b0" for _, inverts in chains)
    path.write_text(
        "// Written by scripts/scan_flush.py from the stitched netlist\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n"
        f"localparam int LONGEST_CHAIN = {max(length for length, _ in chains)};\n"
        f"localparam int MARGIN = {margin};\n")


def run(command, timeout):
    """Exit status of a command, or None when it ran past the time-out and was stopped."""
    process = subprocess.Popen(command, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", help="log of the stitching stage, held against the netlist")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--model-list", action="append", default=[], help="file lists of models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="llme_scan_flush_tb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command run as SIMULATOR FILES.f TOP LOG")
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for name in [args.netlist, args.bench, *args.models, *args.model_list]:
            if not Path(name).is_file():
                raise NetlistError(f"{name} is missing")
        netlist = Netlist(args.netlist)
        chains = trace_chains(netlist, args.scan_in, args.scan_out)
        if args.stitch_log:
            if not Path(args.stitch_log).is_file():
                raise NetlistError(f"{args.stitch_log} is missing")
            reported = read_stitch_log(args.stitch_log, len(chains))
            for chain, (length, inverts) in enumerate(chains):
                logged_length, logged_inverts = reported[chain]
                if logged_length != length:
                    raise NetlistError(f"chain {chain} holds {length} flops in the netlist, "
                                       f"but the stitching log gives {logged_length}")
                if logged_inverts != inverts:
                    raise NetlistError(f"chain {chain} {'inverts' if inverts else 'does not invert'} "
                                       f"in the netlist, unlike the stitching log")
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1
    for chain, (length, inverts) in enumerate(chains):
        print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if inverts else 'not inverting'}")

    write_bench_parameters(work / "chains.svh", chains, args.margin)
    files = [str(Path(name).resolve()) for name in args.models]
    files += [f"-f {Path(name).resolve()}" for name in args.model_list]
    files += [f"+incdir+{work.resolve()}", str(Path(args.netlist).resolve()), str(Path(args.bench).resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")

    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    command = [*args.simulator.split(), str(work / "files.f"), args.top, str(log)]
    status = run(command, args.timeout)
    if status is None:
        print(f"FAIL: the simulation ran past {args.timeout} s")
        return 1
    text = log.read_text() if log.is_file() else ""
    results = re.findall(r"^scan flush: chain (\d+): (\d+) bits checked, (\d+) wrong$", text, re.M)
    for line in re.findall(r"^scan flush: .*$", text, re.M):
        print(line)
    checked = {int(chain): (int(bits), int(wrong)) for chain, bits, wrong in results}
    failures = []
    if status != 0:
        failures.append(f"the simulator exited with {status} (log {log})")
    expected = 2 * (max(length for length, _ in chains) + args.margin)
    for chain in range(len(chains)):
        if chain not in checked:
            failures.append(f"the simulation gives no result for chain {chain}")
        elif checked[chain][1] or checked[chain][0] != expected:
            failures.append(f"chain {chain}: {checked[chain][0]} bits checked, {checked[chain][1]} wrong")
    if "scan flush: PASS" not in text:
        failures.append("the simulation did not end with a pass")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
