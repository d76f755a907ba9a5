#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_shift import Netlist

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF([HL])x")
LOCKUP = re.compile(r"^DLLx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")
SEARCH_DEPTH = 64

# The shift mode of the Interface of POTHOLE-MCS (Scan). scan_en is checked
# against the netlist: it must reach every scan enable without inversion.
SHIFT_TEST_MODE = 1
SHIFT_SCAN_EN = 1

FORMAT = """\
# Scan chains of {design}, traced by scripts/scan_description.py from the
# connections of {source}. Generated file: rebuild it with make scan-description.
#
# Lines, with fields separated by spaces:
#   design NAME
#   source FILE
#   shift PORT VALUE          port held at VALUE for the whole shift
#   clock PORT EDGE FLOPS     shift clock, pulsed once a shift cycle
#   chain CHAIN SCAN_IN SCAN_OUT LENGTH LOCKUPS OUTPUT_INVERTED
#   flop CHAIN POSITION INSTANCE CLOCK EDGE GATE INVERTED
#   lockup CHAIN AFTER INSTANCE CLOCK
#   end CHAIN
# Position 1 is the flop next to scan_in and position LENGTH the flop next to
# scan_out, so a bit applied at scan_in reaches position k after k shift
# cycles and scan_out after LENGTH. INVERTED is 1 where the flop stores the
# complement of the bit applied at scan_in, and OUTPUT_INVERTED is 1 where
# scan_out shows the complement of it. A flop shows its stored value at
# scan_out inverted when INVERTED and OUTPUT_INVERTED differ. EDGE is the
# edge of the clock port at which the flop shifts. GATE is the clock gate
# nearest the flop on its clock path, or "-". A lockup latch with AFTER = k
# sits between positions k and k + 1 and adds no shift cycle. Instance names
# are the layout's names without escapes.
"""


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# CONNECTIONS
# cells: instance to master and pins, nets: net to its (instance, pin) loads
# and drivers, ports: port to net and direction.
class Connections:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.port_net = {}
        self.port_direction = {}
        self.net_ports = {}

    def connect(self, cell, pin, net, output):
        self.pins[cell][pin] = net
        if output:
            if net in self.driver:
                raise ValueError(f"net {net} has two drivers, {self.driver[net][0]} and {cell}")
            self.driver[net] = (cell, pin)
        else:
            self.loads.setdefault(net, []).append((cell, pin))

    def add_port(self, port, net, direction):
        self.port_net[port] = net
        self.port_direction[port] = direction
        self.net_ports.setdefault(net, []).append(port)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                    directions[macro] = {}
                elif fields[0] == "PIN" and macro and len(fields) > 1:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and len(fields) > 1:
                    directions[macro][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    return directions


def read_def(path, lef_paths):
    directions = read_lef_directions(lef_paths)
    connections = Connections()
    design = None
    section = None
    statement = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                fields = stripped.split()
                if fields[:1] == ["DESIGN"] and len(fields) > 1:
                    design = fields[1]
                elif fields[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    section = fields[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if stripped.startswith("- "):
                statement = stripped
            elif statement is not None:
                statement += " " + stripped
            else:
                continue
            # A net's connections stand before its first '+', its routing after it
            if section == "NETS":
                if not re.search(r"\s\+\s|;", statement):
                    continue
                head = re.split(r"\s\+\s|;", statement, maxsplit=1)[0]
            elif section == "PINS" and not statement.endswith(";"):
                continue
            text = statement
            statement = None
            fields = text.split()
            if section == "COMPONENTS":
                name = unescape(fields[1])
                connections.masters[name] = fields[2]
                connections.pins[name] = {}
            elif section == "PINS":
                net = re.search(r"\+\s+NET\s+(\S+)", text)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                if not net or not direction:
                    raise ValueError(f"{path}:{number}: pin without net or direction: {text[:120]}")
                connections.add_port(unescape(fields[1]), unescape(net.group(1)), direction.group(1))
            else:
                net = unescape(fields[1])
                for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if cell == "PIN":
                        continue
                    cell = unescape(cell)
                    master = connections.masters.get(cell)
                    if master is None:
                        raise ValueError(f"{path}:{number}: net {net} names unknown instance {cell}")
                    if master not in directions or pin not in directions[master]:
                        raise ValueError(f"{path}:{number}: no direction for pin {pin} of {master}")
                    connections.connect(cell, pin, net, directions[master][pin] == "OUTPUT")
    if section is not None:
        raise ValueError(f"{path}: section {section} has no end")
    if not connections.masters or not connections.port_net:
        raise ValueError(f"{path}: no components or no pins")
    return design, connections


def read_verilog(path):
    netlist = Netlist(path)
    connections = Connections()
    for name, (master, pins) in netlist.cells.items():
        cell = unescape(name[1:] if name.startswith("\\") else name)
        connections.masters[cell] = master
        connections.pins[cell] = {}
    for name, (master, pins) in netlist.cells.items():
        cell = unescape(name[1:] if name.startswith("\\") else name)
        for pin, net in pins.items():
            connections.connect(cell, pin, netlist.resolve(net), netlist.drivers.get(net) == (name, pin))
    design = None
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if module:
        design = module.group(1)
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?([^;]+);", text, re.M):
        for base in names.replace(",", " ").split():
            ports = [f"{base}[{bit}]" for bit in range(int(width) + 1)] if width else [base]
            for port in ports:
                connections.add_port(port, netlist.resolve(port), direction.upper())
    return design, connections


# TRACE
class TraceError(Exception):
    pass


def scan_endpoints(connections, net):
    """Scan inputs, lockup latches and scan outputs that net reaches through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    for step in range(SEARCH_DEPTH):
        following = []
        for current, parity in frontier:
            if current in seen:
                continue
            seen.add(current)
            for port in connections.net_ports.get(current, []):
                if connections.port_direction[port] == "OUTPUT" and SCAN_OUT.fullmatch(port):
                    found.append(("port", port, parity))
            for cell, pin in connections.loads.get(current, []):
                master = connections.masters[cell]
                output = connections.pins[cell].get("Y")
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", cell, parity))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", cell, parity))
                elif BUFFER.match(master) and pin == "A" and output:
                    following.append((output, parity))
                elif INVERTER.match(master) and pin == "A" and output:
                    following.append((output, parity ^ 1))
        if not following:
            return found
        frontier = following
    raise TraceError(f"buffers and inverters after net {net} go deeper than {SEARCH_DEPTH} stages")


def source_port(connections, net, through_gates, what):
    """The input port behind a net, past buffers, inverters and (for clocks) clock gates."""
    parity = 0
    gate = None
    for step in range(SEARCH_DEPTH):
        inputs = [port for port in connections.net_ports.get(net, []) if connections.port_direction[port] == "INPUT"]
        if inputs:
            return inputs[0], parity, gate
        if net not in connections.driver:
            raise TraceError(f"{what} net {net} has no driver")
        cell, pin = connections.driver[net]
        master = connections.masters[cell]
        if BUFFER.match(master):
            net = connections.pins[cell].get("A")
        elif INVERTER.match(master):
            net = connections.pins[cell].get("A")
            parity ^= 1
        elif through_gates and CLOCK_GATE.match(master):
            gate = gate or cell
            net = connections.pins[cell].get("CLK")
        else:
            raise TraceError(f"{what} net is driven by {cell} ({master})")
        if net is None:
            raise TraceError(f"{what} path is open at {cell}")
    raise TraceError(f"{what} path is deeper than {SEARCH_DEPTH} stages")


class Describer:
    def __init__(self, connections):
        self.connections = connections
        self.clocks = {}
        self.enables = {}
        self.gates = {}

    def clock(self, cell):
        net = self.connections.pins[cell].get("CLK")
        if net is None:
            raise TraceError(f"clock pin of {cell} is open")
        if net not in self.clocks:
            self.clocks[net] = source_port(self.connections, net, True, f"clock of {cell}:")
        port, parity, gate = self.clocks[net]
        if gate is not None and gate not in self.gates:
            enable = self.connections.pins[gate].get("SE")
            self.gates[gate] = self.enable(enable, f"test enable of clock gate {gate}")
        return port, parity, gate

    def enable(self, net, what):
        if net is None:
            raise TraceError(f"{what} is open")
        if net not in self.enables:
            self.enables[net] = source_port(self.connections, net, False, what)
        port, parity, gate = self.enables[net]
        if port != "scan_en":
            raise TraceError(f"{what} comes from port {port}, not scan_en")
        return SHIFT_SCAN_EN ^ parity

    def chain(self, chain):
        connections = self.connections
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in connections.port_net:
            raise TraceError(f"no port {scan_in}")
        net = connections.port_net[scan_in]
        inverted = 0
        flops = []
        lockups = []
        visited = set()
        while True:
            where = f"after position {len(flops)} of chain {chain}"
            found = scan_endpoints(connections, net)
            if len(found) != 1:
                names = ", ".join(f"{kind} {name}" for kind, name, parity in found) or "nothing"
                raise TraceError(f"net {net} {where} reaches {names}, not exactly one scan input")
            kind, name, parity = found[0]
            inverted ^= parity
            if kind == "port":
                if name != scan_out:
                    raise TraceError(f"chain {chain} ends at {name}, not {scan_out}")
                return {"chain": chain, "scan_in": scan_in, "scan_out": scan_out, "flops": flops,
                        "lockups": lockups, "output_inverted": inverted}
            if name in visited:
                raise TraceError(f"chain {chain} meets {name} twice")
            visited.add(name)
            pins = connections.pins[name]
            clock, clock_parity, gate = self.clock(name)
            if kind == "lockup":
                lockups.append({"after": len(flops), "instance": name, "clock": clock})
                net = pins.get("Q")
            else:
                rising = SCAN_FLOP.match(connections.masters[name]).group(1) == "H"
                if self.enable(pins.get("SE"), f"scan enable of {name}") != 1:
                    raise TraceError(f"scan enable of {name} is inverted from scan_en")
                flops.append({"position": len(flops) + 1, "instance": name, "clock": clock,
                              "edge": "rise" if rising ^ bool(clock_parity) else "fall",
                              "gate": gate or "-", "inverted": inverted})
                if "QN" in pins:
                    net = pins["QN"]
                    inverted ^= 1
                else:
                    net = pins.get("Q")
            if net is None:
                raise TraceError(f"output of {name} {where} is open")


def describe(design, source, connections, output):
    describer = Describer(connections)
    chains = [describer.chain(chain) for chain in range(CHAINS)]

    on_chains = {flop["instance"] for chain in chains for flop in chain["flops"]}
    scan_flops = {cell for cell, master in connections.masters.items() if SCAN_FLOP.match(master)}
    if on_chains != scan_flops:
        missing = sorted(scan_flops - on_chains)
        raise TraceError(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")

    clocks = {}
    for chain in chains:
        for flop in chain["flops"]:
            key = (flop["clock"], flop["edge"])
            clocks[key] = clocks.get(key, 0) + 1

    lines = [FORMAT.format(design=design, source=os.path.basename(source)).rstrip("\n")]
    lines.append(f"design {design}")
    lines.append(f"source {os.path.basename(source)}")
    lines.append(f"shift test_mode {SHIFT_TEST_MODE}")
    lines.append(f"shift scan_en {SHIFT_SCAN_EN}")
    for (clock, edge), count in sorted(clocks.items()):
        lines.append(f"clock {clock} {edge} {count}")
    for chain in chains:
        number = chain["chain"]
        lines.append("")
        lines.append(f"chain {number} {chain['scan_in']} {chain['scan_out']} {len(chain['flops'])}"
                     f" {len(chain['lockups'])} {chain['output_inverted']}")
        for flop in chain["flops"]:
            lines.append(f"flop {number} {flop['position']} {flop['instance']} {flop['clock']} {flop['edge']}"
                         f" {flop['gate']} {flop['inverted']}")
        for lockup in chain["lockups"]:
            lines.append(f"lockup {number} {lockup['after']} {lockup['instance']} {lockup['clock']}")
        lines.append(f"end {number}")

    # Written whole or not at all, so a failed run leaves no description behind
    temporary = output + ".partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, output)

    lockups = sum(len(chain["lockups"]) for chain in chains)
    lengths = [len(chain["flops"]) for chain in chains]
    gates = len(describer.gates)
    print(f"scan_description: {len(on_chains)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)},"
          f" {lockups} lockup latches, {gates} clock gates opened by scan_en,"
          f" clocks {', '.join(f'{clock} {edge} {count}' for (clock, edge), count in sorted(clocks.items()))}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        if args.def_file:
            if not args.lef:
                raise ValueError("a DEF needs the LEF files for its pin directions (--lef)")
            design, connections = read_def(args.def_file, args.lef)
            path = args.def_file
        else:
            design, connections = read_verilog(args.netlist)
            path = args.netlist
        if not design:
            raise ValueError(f"{path}: no design name")
        describe(design, path, connections, args.output)
    except (OSError, ValueError, TraceError) as error:
        print(f"FAIL scan_description: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
