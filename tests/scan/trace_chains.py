#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and compare them with the stitcher's record."""

import argparse
import csv
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# Flops that the stitcher keeps off the end of a chain
RESET_STAGES = ("u_reset_tree/port_reset_n", "u_reset_tree/reset_stage")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        yield kind, value, line


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.token = next(self.stream, None)

    def peek(self):
        return self.token[1] if self.token else None

    def take(self, expected=None):
        if self.token is None:
            raise NetlistError("unexpected end of netlist")
        kind, value, line = self.token
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {value!r}")
        self.token = next(self.stream, None)
        return kind, value, line

    def line(self):
        return self.token[2] if self.token else -1

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"line {line}: expected a number, found {value!r}")
        return int(value)

    def identifier(self):
        kind, value, line = self.take()
        if kind in ("escaped", "name"):
            return value
        raise NetlistError(f"line {line}: expected a name, found {value!r}")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}      # name -> (direction, range or None)
        self.ranges = {}     # bus name -> (msb, lsb)
        self.instances = []  # (cell, name, {pin: [net keys]}, line)
        self.assigns = []    # (lhs keys, rhs keys)


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def parse_range(parser):
    parser.take("[")
    msb = parser.integer()
    parser.take(":")
    lsb = parser.integer()
    parser.take("]")
    return msb, lsb


def parse_expression(parser, netlist):
    """Net keys of one expression, most significant first; None for a constant bit."""
    if parser.peek() == "{":
        parser.take("{")
        bits = parse_expression(parser, netlist)
        while parser.peek() == ",":
            parser.take(",")
            bits += parse_expression(parser, netlist)
        parser.take("}")
        return bits
    kind, value, line = parser.take()
    if kind == "number":
        width = int(value.split("'")[0]) if "'" in value else 32
        return [None] * width
    if kind == "escaped":
        return [value]
    if kind != "name":
        raise NetlistError(f"line {line}: expected a net, found {value!r}")
    if parser.peek() == "[":
        parser.take("[")
        msb = parser.integer()
        if parser.peek() == ":":
            parser.take(":")
            lsb = parser.integer()
            parser.take("]")
            return [f"{value}[{bit}]" for bit in bit_range(msb, lsb)]
        parser.take("]")
        return [f"{value}[{msb}]"]
    if value in netlist.ranges:
        return [f"{value}[{bit}]" for bit in bit_range(*netlist.ranges[value])]
    return [value]


def parse_netlist(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    netlist = Netlist()
    parser.take("module")
    netlist.module = parser.identifier()
    if parser.peek() == "(":
        parser.take("(")
        while parser.peek() != ")":
            parser.identifier()
            if parser.peek() == ",":
                parser.take(",")
        parser.take(")")
    parser.take(";")

    while True:
        word = parser.peek()
        if word is None:
            raise NetlistError("no endmodule")
        if word == "endmodule":
            parser.take()
            break
        if word in ("input", "output", "inout", "wire"):
            parser.take()
            span = parse_range(parser) if parser.peek() == "[" else None
            names = [parser.identifier()]
            while parser.peek() == ",":
                parser.take(",")
                names.append(parser.identifier())
            parser.take(";")
            for name in names:
                if span:
                    netlist.ranges[name] = span
                if word != "wire":
                    netlist.ports[name] = (word, span)
            continue
        if word == "assign":
            parser.take()
            lhs = parse_expression(parser, netlist)
            parser.take("=")
            rhs = parse_expression(parser, netlist)
            parser.take(";")
            if len(lhs) != len(rhs):
                raise NetlistError(f"line {parser.line()}: assign of unequal widths")
            netlist.assigns.append((lhs, rhs))
            continue

        # Cell instance with named connections
        line = parser.line()
        cell = parser.identifier()
        name = parser.identifier()
        connections = {}
        parser.take("(")
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.identifier()
            parser.take("(")
            connections[pin] = [] if parser.peek() == ")" else parse_expression(parser, netlist)
            parser.take(")")
            if parser.peek() == ",":
                parser.take(",")
            elif parser.peek() != ")":
                raise NetlistError(f"line {parser.line()}: unparsed connection of {name}")
        parser.take(")")
        parser.take(";")
        netlist.instances.append((cell, name, connections, line))
    if parser.peek() is not None:
        raise NetlistError(f"line {parser.line()}: text after endmodule")
    return netlist


MODULE_HEADER = re.compile(r"^\s*module\s+(\S+?)\s*[(;#]", re.M)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:logic|wire|reg))?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)", re.M)


def read_models(paths):
    """Pin directions of every cell, and whether the cell holds state."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.split(r"\bendmodule\b", text):
            header = MODULE_HEADER.search(block)
            if not header:
                continue
            pins = {name: direction for direction, name in PORT_DECLARATION.findall(block[header.start():])}
            stateful = bool(re.search(r"^\s*(reg|logic)\b", block, re.M))
            cells[header.group(1)] = (pins, stateful)
    return cells


class Nets:
    """Net keys joined by assign statements."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def display(name):
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    return display(name).split("$")[0]


def csv_name(name):
    return name.replace("\\", "")


def main():
    arguments = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    arguments.add_argument("netlist")
    arguments.add_argument("chains_csv")
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--out", required=True, help="chain, flops, buffers, inversion and result per line")
    options = arguments.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}")

    try:
        netlist = parse_netlist(options.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL cannot read netlist {options.netlist}: {error}")
        return 1
    cells = read_models(options.models)
    print(f"netlist {options.netlist}: module {netlist.module}, {len(netlist.instances)} instances")

    # Stitcher's record
    try:
        with open(options.chains_csv) as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        print(f"FAIL cannot read {options.chains_csv}: {error}")
        return 1
    if not rows or rows[0] != ["chain", "length", "first", "last"]:
        print(f"FAIL {options.chains_csv}: header is not chain,length,first,last")
        return 1
    record = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
            print(f"FAIL {options.chains_csv} line {number}: unparsed row {row}")
            return 1
        record[int(row[0])] = (int(row[1]), csv_name(row[2]), csv_name(row[3]))

    # Scan ports
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
        if netlist.ports.get(port, ("",))[0] != direction:
            print(f"FAIL netlist has no {direction} port {port}")
            return 1
    span = netlist.ports["scan_in"][1]
    count = abs(span[0] - span[1]) + 1 if span else 1
    if netlist.ports["scan_out"][1] != span:
        print("FAIL scan_in and scan_out differ in width")
        return 1
    if sorted(record) != list(range(count)):
        fault(f"{options.chains_csv} lists chains {sorted(record)}, the netlist has {count}")

    # Connectivity
    nets = Nets()
    for lhs, rhs in netlist.assigns:
        for left, right in zip(lhs, rhs):
            if left is not None and right is not None:
                nets.join(left, right)
    sinks = {}
    drivers = {}
    unknown = set()
    flops = []
    for index, (cell, name, connections, line) in enumerate(netlist.instances):
        if cell not in cells:
            unknown.add(cell)
            continue
        pins, stateful = cells[cell]
        if SCAN_FLOP.match(cell):
            flops.append(index)
        elif stateful and not CLOCK_GATE.match(cell) and cell != "fakeram7_256x256":
            fault(f"{display(name)} ({cell}) holds state and cannot be on a chain")
        for pin, bits in connections.items():
            if pin not in pins:
                fault(f"{display(name)} ({cell}) has no pin {pin}")
                continue
            for bit in bits:
                if bit is None:
                    continue
                net = nets.find(bit)
                if pins[pin] == "input":
                    sinks.setdefault(net, []).append((index, pin))
                else:
                    drivers.setdefault(net, []).append((index, pin))
    for cell in sorted(unknown):
        fault(f"no simulation model for cell {cell}")
    if unknown:
        return 1
    port_nets = {}
    for index in range(count):
        for port in ("scan_in", "scan_out"):
            key = f"{port}[{index}]" if span else port
            port_nets[nets.find(key)] = port_nets.get(nets.find(key), []) + [(port, index)]

    def fanout(net):
        """SI pins and scan outputs behind buffers and inverters, with inversion and depth."""
        found_pins = []
        found_ports = []
        queue = [(net, 0, 0)]
        seen = {net}
        while queue:
            net, inversion, depth = queue.pop()
            found_ports += [(port, inversion, depth) for port in port_nets.get(net, []) if port[0] == "scan_out"]
            for index, pin in sinks.get(net, []):
                cell, name, connections, line = netlist.instances[index]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    step = 1 if INVERTER.match(cell) else 0
                    for bit in connections.get("Y", []):
                        if bit is not None and nets.find(bit) not in seen:
                            seen.add(nets.find(bit))
                            queue.append((nets.find(bit), inversion ^ step, depth + 1))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    found_pins.append((index, inversion, depth))
        return found_pins, found_ports

    def pin_net(index, pin):
        bits = netlist.instances[index][2].get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            return None
        return nets.find(bits[0])

    # Follow every chain
    owner = {}
    chains = []
    for chain in range(count):
        key = f"scan_in[{chain}]" if span else "scan_in"
        net = nets.find(key)
        order = []
        inversion = 0
        between = 0
        status = None
        while True:
            found_pins, found_ports = fanout(net)
            ends = [(level, depth) for (port, index), level, depth in found_ports if index == chain]
            stray = [index for (port, index), level, depth in found_ports if index != chain]
            if stray:
                status = f"reaches scan_out[{stray[0]}] after {len(order)} flops"
                break
            if ends and not found_pins:
                inversion ^= ends[0][0]
                between += ends[0][1]
                break
            if len(found_pins) != 1:
                if not found_pins:
                    status = f"is cut after {len(order)} flops"
                else:
                    status = f"branches after {len(order)} flops"
                break
            index, level, depth = found_pins[0]
            if index in owner:
                status = f"meets {display(netlist.instances[index][1])} of chain {owner[index]} again"
                break
            owner[index] = chain
            order.append(index)
            inversion ^= level ^ 1
            between += depth
            net = pin_net(index, "QN")
            if net is None:
                status = f"is cut at QN of {display(netlist.instances[index][1])}"
                break
        length = len(order)
        names = [display(netlist.instances[index][1]) for index in order]
        problems = [status] if status else []
        if not status and chain in record:
            expected, first, last = record[chain]
            if length != expected:
                problems.append(f"holds {length} flops, the record says {expected}")
            if names[:1] != [first]:
                problems.append(f"starts at {names[0] if names else 'no flop'}, the record says {first}")
            if names[-1:] != [last]:
                problems.append(f"ends at {names[-1] if names else 'no flop'}, the record says {last}")
        if not status and names and base_name(names[-1]) in RESET_STAGES:
            problems.append(f"ends on the reset synchronizer stage {names[-1]}")
        for problem in problems:
            fault(f"chain {chain} {problem}")

        # A broken chain is simulated at its recorded length
        if status and chain in record:
            length = record[chain][0]
            inversion = length % 2
        chains.append((chain, length, between, inversion, "FAIL" if problems else "PASS"))

    # Flops off the chains
    stray = [display(netlist.instances[index][1]) for index in flops if index not in owner]
    if stray:
        fault(f"{len(stray)} scan flops are on no chain, first {stray[0]}")
    for stage in RESET_STAGES:
        if not any(base_name(netlist.instances[index][1]) == stage for index in flops):
            fault(f"reset synchronizer stage {stage} is not a scan flop in the netlist")

    # Scan enable of flops and clock gates, back through buffers and inverters
    scan_enable = nets.find("scan_en")
    polarity = {scan_enable: 0}

    def from_scan_enable(net):
        path = []
        inversion = 0
        while net is not None and net not in polarity:
            if any(step == net for step, level in path):
                net = None
                break
            path.append((net, inversion))
            sources = drivers.get(net, [])
            cell = netlist.instances[sources[0][0]][0] if len(sources) == 1 else ""
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                net = None
                break
            inversion ^= 1 if INVERTER.match(cell) else 0
            net = pin_net(sources[0][0], "A")
        found = polarity[net] if net is not None else None
        for step, level in path:
            polarity[step] = None if found is None else found ^ inversion ^ level
        return polarity[path[0][0]] if path else found

    loose = []
    for index, (cell, name, connections, line) in enumerate(netlist.instances):
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
            net = pin_net(index, "SE")
            if net is None or from_scan_enable(net) != 0:
                loose.append(display(name))
    if loose:
        fault(f"{len(loose)} SE pins are not buffered from scan_en, first {loose[0]}")

    with open(options.out, "w") as handle:
        for chain, length, between, inversion, status in chains:
            handle.write(f"{chain} {length} {between} {inversion} {status}\n")

    print(f"{len(flops)} scan flops, {count} chains")
    print("chain  flops  buffers  inverted  trace")
    for chain, length, between, inversion, status in chains:
        print(f"{chain:5d}  {length:5d}  {between:7d}  {'yes' if inversion else 'no':>8s}  {status}")
    print(f"trace: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
