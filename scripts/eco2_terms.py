#!/usr/bin/env python3
"""Finds, by logic, where the quantity guard joins each ingress unit's error term in a routed netlist.

For each port it looks in the fan-in of the skid buffer's error flops for a net that carries
|qty[23:20] and for nets that carry one of the error check's zero terms (quantity 0, price or
limit 0). A zero term that reaches the error flops only through the error term itself is a join
point: OR-ing the guard into it gives the patched rule. Each function is first matched by
simulation and then proved by evaluating the net over every value of its support, which must be
exactly the field's port flops. Writes a Tcl file of the findings for the fix stage.

    eco2_terms.py --netlist final.v --liberty 'DIR/*_SS_*.lib' --package llme_pkg.sv --out terms.tcl
"""

import argparse
import glob
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


class TermError(Exception):
    pass


# Liberty: the pins of each cell, and the function of each combinational output

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r"\n\s*pin \((\w+)\) \{", body))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction : (\w+);", pin_body)
                function = re.search(r"\bfunction : \"([^\"]*)\";", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    if not cells:
        raise TermError("no cell read from the Liberty files")
    return cells


def sequential(pins):
    return any(function and re.search(r"\bIQN?N?\b", function) for _, function in pins.values())


# Netlist

def read_netlist(path):
    text = open(path).read()
    instances = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        raise TermError(f"no instance read from {path}")
    return instances


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in instances.items():
            pins = cells.get(cell)
            if pins is None:
                continue
            for pin, net in connections.items():
                if not net:
                    continue
                if pins.get(pin, (None,))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_gate_output(self, net):
        driver = self.driver.get(net)
        return driver is not None and not sequential(self.cells[self.instances[driver[0]][0]])

    def inputs(self, net):
        cell, connections = self.instances[self.driver[net][0]]
        return {pin: other for pin, other in connections.items() if self.cells[cell].get(pin, (None,))[0] == "input"}

    def cone(self, targets):
        seen = set()
        stack = list(targets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.is_gate_output(net):
                stack.extend(self.inputs(net).values())
        return seen

    def support(self, net):
        return {other for other in self.cone([net]) if not self.is_gate_output(other)}

    def evaluate(self, targets, sources, mask, fill):
        values = {}
        for target in targets:
            stack = [target]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net in sources:
                    values[net] = sources[net]
                elif net == "1'b0":
                    values[net] = 0
                elif net == "1'b1":
                    values[net] = mask
                elif not self.is_gate_output(net):
                    values[net] = fill(net)
                else:
                    inputs = self.inputs(net)
                    pending = [other for other in inputs.values() if other not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    cell = self.instances[self.driver[net][0]][0]
                    function = self.cells[cell][self.driver[net][1]][1]
                    values[net] = evaluate_function(function, {pin: values[other] for pin, other in inputs.items()}, mask)
                stack.pop()
        return values


def evaluate_function(function, inputs, mask):
    tokens = re.findall(r"\w+|[!*+^()]", function)
    position = 0

    def atom():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return ~atom() & mask
        if token == "(":
            value = either()
            position += 1
            return value
        return inputs[token]

    def both():
        nonlocal position
        value = atom()
        while position < len(tokens) and tokens[position] not in ("+", "^", ")"):
            if tokens[position] == "*":
                position += 1
            value &= atom()
        return value

    def differ():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value ^= both()
        return value

    def either():
        nonlocal position
        value = differ()
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            value |= differ()
        return value

    return either()


# Field values for simulation: zero, small, one-hot and random values of a field, so that the
# zero terms and the guard each take both values often

def field_values(width, generator):
    values = []
    for _ in range(PATTERNS):
        draw = generator.random()
        if draw < 0.2:
            values.append(0)
        elif draw < 0.45:
            values.append(generator.getrandbits(width - 4))
        elif draw < 0.7:
            values.append(1 << generator.randrange(width))
        else:
            values.append(generator.getrandbits(width))
    return values


def bit_vector(values, bit):
    vector = 0
    for index, value in enumerate(values):
        if (value >> bit) & 1:
            vector |= 1 << index
    return vector


def where(values, test):
    vector = 0
    for index, value in enumerate(values):
        if test(value):
            vector |= 1 << index
    return vector


def package_constants(path):
    text = open(path).read()
    constants = {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}
    for name in ("QTY_W", "PRICE_W", "QTY_GUARD_BIT", "QUOTE_QTY_LSB", "QUOTE_PRICE_LSB", "QUOTE_OP_LSB",
                 "TAKER_QTY_LSB", "TAKER_LIMIT_LSB", "TAKER_RESERVED_LSB"):
        if name not in constants:
            raise TermError(f"{path} has no {name}")
    return constants


# Proof of a net's function over its whole support, the given port flops

def prove(netlist, net, flops, expected):
    """expected: "zero" (1 only with every bit 0) or "any" (1 with any bit set)"""
    support = netlist.support(net)
    if not support <= set(flops.values()):
        raise TermError(f"net {net} depends on more than the field's port flops")
    bits = sorted(bit for bit, flop_net in flops.items() if flop_net in support)
    count = len(bits)
    if count != len(flops):
        raise TermError(f"net {net} depends on {count} of the field's {len(flops)} bits")
    if count > 24:
        raise TermError(f"net {net} has a support of {count} bits, too many to enumerate")
    size = 1 << count
    mask = (1 << size) - 1
    sources = {}
    for position, bit in enumerate(bits):
        block = (1 << (1 << position)) - 1
        period = 1 << (position + 1)
        vector = block << (1 << position)
        while period < size:
            vector |= vector << period
            period <<= 1
        # The port flops drive the decode from QN, the complement of the bit
        sources[flops[bit]] = ~vector & mask
    value = netlist.evaluate([net], sources, mask, lambda other: 0)[net]
    # Index 0 is the pattern with every bit of the support at 0
    wanted = 1 if expected == "zero" else mask ^ 1
    if value != wanted:
        raise TermError(f"net {net} does not carry the expected function over its support")
    return bits


def find_port(netlist, unit, constants, generator):
    prefix = f"u_{unit}_ingress."
    flops = {}
    errors = []
    for name, (cell, connections) in netlist.instances.items():
        match = re.match(re.escape(prefix) + r"port_data\[(\d+)\]\$", name)
        if match:
            flops[int(match.group(1))] = connections.get("QN") or connections.get("Q")
            if "QN" not in connections:
                raise TermError(f"{name} has no QN pin; the decode polarity would differ")
        elif re.match(re.escape(prefix) + r"entry\[[01]\]\[0\]\$", name):
            errors.append(connections["D"])
    if len(errors) != 2:
        raise TermError(f"{unit}: {len(errors)} skid-buffer error flops found, 2 expected")

    width = constants["QTY_W"]
    guard = constants["QTY_GUARD_BIT"]
    if unit == "quote":
        qty_lsb = constants["QUOTE_QTY_LSB"]
        other_name, other_lsb = "price", constants["QUOTE_PRICE_LSB"]
        op_lsb = constants["QUOTE_OP_LSB"]
    else:
        qty_lsb = constants["TAKER_QTY_LSB"]
        other_name, other_lsb = "limit", constants["TAKER_LIMIT_LSB"]
        reserved_lsb = constants["TAKER_RESERVED_LSB"]
    other_width = constants["PRICE_W"]

    # Simulation of the error cone with chosen field values
    qty = field_values(width, generator)
    other = field_values(other_width, generator)
    values = {}
    for bit in range(width):
        values[qty_lsb + bit] = bit_vector(qty, bit)
    for bit in range(other_width):
        values[other_lsb + bit] = bit_vector(other, bit)
    if unit == "quote":
        op = [generator.getrandbits(2) for _ in range(PATTERNS)]
        for bit in range(2):
            values[op_lsb + bit] = bit_vector(op, bit)
    else:
        # A few orders carry one reserved bit
        reserved = [generator.randrange(reserved_lsb, 128) if generator.random() < 0.15 else -1
                    for _ in range(PATTERNS)]
        for bit in range(reserved_lsb, 128):
            values[bit] = where(reserved, lambda chosen, bit=bit: chosen == bit)
    sources = {}
    for bit, vector in values.items():
        if bit in flops:
            sources[flops[bit]] = ~vector & MASK
    cone = netlist.cone(errors)
    simulated = netlist.evaluate(sorted(cone), sources, MASK, lambda net: generator.getrandbits(PATTERNS))

    big = where(qty, lambda value: value >> guard != 0)
    qty_zero = where(qty, lambda value: value == 0)
    other_zero = where(other, lambda value: value == 0)
    if unit == "quote":
        op_set = where(op, lambda value: value == 0)
        op_high = where(op, lambda value: value >> 1 == 1)
        error = op_high | (op_set & (qty_zero | other_zero))
    else:
        any_reserved = 0
        for bit in range(reserved_lsb, 128):
            if bit in flops:
                any_reserved |= values.get(bit, 0)
        error = qty_zero | other_zero | any_reserved

    guard_nets = sorted(net for net in cone if simulated.get(net) == big)
    error_nets = sorted(net for net in cone if simulated.get(net) in (error, ~error & MASK))
    if not guard_nets:
        raise TermError(f"{unit}: no net carries |qty[{width - 1}:{guard}]; the fix would need the gate form")
    if not error_nets:
        raise TermError(f"{unit}: no net carries the error term")

    qty_flops = {bit: flops[qty_lsb + bit] for bit in range(width)}
    other_flops = {bit: flops[other_lsb + bit] for bit in range(other_width)}
    guard_net = guard_nets[0]
    prove(netlist, guard_net, {bit: qty_flops[bit] for bit in range(guard, width)},
          "any")

    # A join point is a gate's output that reaches the error flops only through the error term,
    # and that gives the patched error term once the guard joins it: OR-ed in ("or"), OR-ed in
    # for a quote with op bit 0 low ("or_set", quote only), or AND-ed in as its complement
    # ("and_not")
    if unit == "quote":
        set_low = sources[flops[op_lsb]]
        patched = error | (set_low & big)
    else:
        patched = error | big
    changes = {"or": lambda value: value | big, "and_not": lambda value: value & ~big & MASK}
    if unit == "quote":
        changes["or_set"] = lambda value: value | (set_low & big)
    stops = set(error_nets)
    joins = []
    for net in sorted(cone):
        if net == guard_net or not netlist.is_gate_output(net) or reaches_around(netlist, net, stops):
            continue
        for kind, change in changes.items():
            forced = dict(sources)
            forced[net] = change(simulated[net])
            values = netlist.evaluate(error_nets, forced, MASK, lambda other: simulated[other])
            if all(values[error_net] == (patched if simulated[error_net] == error else ~patched & MASK)
                   for error_net in error_nets):
                joins.append((net, kind))
    if not joins:
        raise TermError(f"{unit}: no net of the error check takes the guard")
    result = {"guard_net": guard_net, "error_nets": error_nets, "joins": joins,
              "guard_bits": [qty_lsb + bit for bit in range(guard, width)]}
    if unit == "quote":
        result["set_net"] = flops[op_lsb]
    return result


def reaches_around(netlist, net, stops):
    """True if a path from net reaches a flop, macro or port without passing a stop net."""
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current in stops:
            continue
        seen.add(current)
        loads = netlist.loads.get(current, [])
        if not loads:
            return True
        for instance, pin in loads:
            cell, connections = netlist.instances[instance]
            pins = netlist.cells.get(cell)
            if pins is None or sequential(pins):
                return True
            for other_pin, other in connections.items():
                if pins.get(other_pin, (None,))[0] == "output":
                    stack.append(other)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="glob of the slow corner's Liberty files")
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        paths = sorted(glob.glob(args.liberty))
        if not paths:
            raise TermError(f"no Liberty file matches {args.liberty}")
        cells = read_liberty(paths)
        netlist = Netlist(read_netlist(args.netlist), cells)
        constants = package_constants(args.package)
        generator = random.Random(1)
        lines = []
        for unit in ("quote", "taker"):
            found = find_port(netlist, unit, constants, generator)
            print(f"{unit}: guard {found['guard_net']}, error {' '.join(found['error_nets'])}, joins "
                  + ", ".join(f"{net} ({name})" for net, name in found["joins"]))
            joins = " ".join(f"{{{net} {name}}}" for net, name in found["joins"])
            lines.append(f"dict set eco2_terms {unit} guard_net {{{found['guard_net']}}}")
            lines.append(f"dict set eco2_terms {unit} error_nets {{{' '.join(found['error_nets'])}}}")
            lines.append(f"dict set eco2_terms {unit} joins {{{joins}}}")
            lines.append(f"dict set eco2_terms {unit} guard_bits {{{' '.join(map(str, found['guard_bits']))}}}")
            if "set_net" in found:
                lines.append(f"dict set eco2_terms {unit} set_net {{{found['set_net']}}}")
    except (TermError, OSError, KeyError) as error:
        print(f"eco2_terms: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("# Written by scripts/eco2_terms.py from the late layout's netlist\n")
        out.write("set eco2_terms [dict create]\n")
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
