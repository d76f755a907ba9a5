#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
LOCKUP = re.compile(r"^DLLx")


# PATTERNS
# Each chain gets its own bits: a sync word, the chain number and its
# complement, walking ones with widening gaps, walking zeros, and an end word.
def chain_pattern(chain):
    bits = [int(bit) for bit in f"{0xF0A5:016b}"]
    bits += [int(bit) for bit in f"{chain:08b}{chain ^ 0xFF:08b}"]
    for gap in range(1, 9):
        bits += [1] + [0] * gap
    for gap in range(1, 9):
        bits += [0] + [1] * gap
    bits += [int(bit) for bit in f"{0x3C96:016b}"]
    return bits


# POSITION LOADS
# After the pattern, every flop is loaded with the bits of a code that names
# its chain and position, one load per bit, and the loads are shifted out
# again. Each load is as long as the longest chain, and a shorter chain takes
# its first bits as filler that falls out at scan_out.
def read_description(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] in ("design", "source", "shift", "clock"):
                continue
            where = f"{path}:{number}"
            try:
                if fields[0] == "chain" and len(fields) == 7 and current is None:
                    current = int(fields[1])
                    chains[current] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]),
                                       "lockups": int(fields[5]), "output_inverted": int(fields[6]),
                                       "flops": [], "inverted": [], "latches": 0}
                elif fields[0] == "flop" and len(fields) == 8 and int(fields[1]) == current:
                    chain = chains[current]
                    if int(fields[2]) != len(chain["flops"]) + 1 or fields[7] not in ("0", "1"):
                        raise ValueError
                    chain["flops"].append(fields[3])
                    chain["inverted"].append(int(fields[7]))
                elif fields[0] == "lockup" and len(fields) == 5 and int(fields[1]) == current:
                    chains[current]["latches"] += 1
                elif fields[0] == "end" and len(fields) == 2 and int(fields[1]) == current:
                    chain = chains[current]
                    if len(chain["flops"]) != chain["length"] or chain["latches"] != chain["lockups"]:
                        raise ValueError(f"{where}: chain {current} lists {len(chain['flops'])} flops and"
                                         f" {chain['latches']} lockups, its header {chain['length']} and"
                                         f" {chain['lockups']}")
                    current = None
                else:
                    raise ValueError
            except ValueError as error:
                raise ValueError(str(error) if str(error) else f"{where}: cannot read {line.rstrip()!r}")
    if current is not None:
        raise ValueError(f"{path}: chain {current} has no end line")
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


class Loads:
    def __init__(self, description, pattern_cycles):
        self.length = max(chain["length"] for chain in description.values())
        self.position_bits = self.length.bit_length()
        self.count = self.position_bits + (CHAINS - 1).bit_length()
        self.start = pattern_cycles
        self.total = pattern_cycles + (self.count + 1) * self.length

    def code(self, chain, position):
        return chain << self.position_bits | position

    def name(self, code, description):
        chain, position = code >> self.position_bits, code & ((1 << self.position_bits) - 1)
        if chain in description and 1 <= position <= description[chain]["length"]:
            return f"chain {chain} position {position}"
        return f"code {code}, which names no position"

    # Cycle whose strobe sees the state right after load number `load`
    def sample(self, load):
        return self.start + (load + 1) * self.length


def write_stimulus(path, cycles, description):
    patterns = [chain_pattern(chain) for chain in range(CHAINS)]
    loads = Loads(description, cycles)
    columns = []
    for chain in range(CHAINS):
        entry = description[chain]
        pattern = patterns[chain]
        column = [pattern[cycle] if cycle < len(pattern) else 0 for cycle in range(cycles)]
        for load in range(loads.count):
            for cycle in range(loads.length):
                position = loads.length - cycle
                bit = 0
                if position <= entry["length"]:
                    bit = (loads.code(chain, position) >> load & 1) ^ entry["inverted"][position - 1]
                column.append(bit)
        column += [0] * loads.length
        columns.append(column)
    with open(path, "w") as handle:
        for cycle in range(loads.total):
            handle.write("".join(str(columns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    return loads


# The testbench reads every flop of the description by its instance name
def write_probes(path, description):
    flops = [flop for chain in range(CHAINS) for flop in description[chain]["flops"]]
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the scan description\n")
        handle.write(f"localparam int PROBE_FLOPS = {len(flops)};\n")
        handle.write("wire [PROBE_FLOPS-1:0] probe_qn;\n")
        for index, flop in enumerate(flops):
            handle.write(f"assign probe_qn[{index}] = dut.\\{flop} .QN;\n")


# NETLIST
# A flat netlist as the layout tool writes it: cell instances with named
# connections and plain assigns between nets.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.rstrip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.drivers = {}
        self.alias = {}
        statement = ""
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if not statement and (not stripped or stripped.startswith("//") or stripped == "endmodule"):
                    continue
                statement += line
                if stripped.endswith(";"):
                    self.statement(statement.strip())
                    statement = ""
        if statement:
            raise ValueError(f"{path}: unfinished statement at the end: {statement.strip()[:120]}")

    def statement(self, text):
        if text.split(None, 1)[0] in DECLARATIONS:
            return
        match = ASSIGN.match(text)
        if match:
            self.alias[net_name(match.group(1))] = net_name(match.group(2))
            return
        match = INSTANCE.match(text)
        if not match:
            raise ValueError(f"cannot read netlist statement: {text[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            if expression and not expression.startswith("{"):
                pins[pin] = net_name(expression)
        name = net_name(name)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in self.drivers:
                    raise ValueError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                self.drivers[net] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    # Walks back from scan_out[chain] to the scan_in port that feeds it
    def trace(self, chain):
        net = self.resolve(f"scan_out[{chain}]")
        flops = []
        lockups = 0
        inversions = 0
        visited = set()
        while True:
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                flops.reverse()
                return {"source": int(port.group(1)), "flops": flops, "lockups": lockups,
                        "inversions": inversions, "problem": None}
            if net in visited:
                return {"problem": f"loop at net {plain(net)}", "flops": flops}
            visited.add(net)
            if net not in self.drivers:
                where = f"before {plain(flops[-1])}" if flops else "at scan_out"
                return {"problem": f"net {plain(net)} {where} has no driver", "flops": flops}
            cell, pin = self.drivers[net]
            master, pins = self.cells[cell]
            if SCAN_FLOP.match(master) and pin == "QN":
                if SCAN_FLOP.match(master).group(1) == "L":
                    return {"problem": f"falling-edge scan flop {plain(cell)}, which this check does not time",
                            "flops": flops}
                flops.append(cell)
                inversions += 1
                step = "SI"
            elif LOCKUP.match(master):
                lockups += 1
                step = "D"
            elif BUFFER.match(master):
                step = "A"
            elif INVERTER.match(master):
                inversions += 1
                step = "A"
            else:
                return {"problem": f"scan path driven by {plain(cell)} ({master}) at net {plain(net)}", "flops": flops}
            if step not in pins:
                return {"problem": f"pin {step} of {plain(cell)} is open", "flops": flops}
            net = self.resolve(pins[step])

    def scan_flops(self):
        return {name for name, (master, pins) in self.cells.items() if SCAN_FLOP.match(master)}


# CHAIN REPORT OF THE STITCH
def read_report(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "flops", "lockups", "first", "last"]:
        raise ValueError(f"{path}: no header line 'chain flops lockups first last'")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path}: cannot read line {line!r}")
        first, last = (field.replace("\\[", "[").replace("\\]", "]") for field in fields[3:])
        rows[int(fields[0])] = {"flops": int(fields[1]), "lockups": int(fields[2]), "first": first, "last": last}
    if sorted(rows) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(rows)} instead of 0 to {CHAINS - 1}")
    return rows


def plain(name):
    return name[1:] if name.startswith("\\") else name


# OBSERVED SCAN OUTPUTS AND FLOPS
def read_observed(path, cycles, samples, flops):
    values = []
    states = {}
    done = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "done" and fields[1].isdigit() and done is None:
                done = int(fields[1])
            elif (len(fields) == 2 and done is None and fields[0] == str(len(values))
                  and re.fullmatch(r"[01xzXZ]{%d}" % CHAINS, fields[1])):
                values.append(fields[1].lower())
            elif (len(fields) == 3 and done is None and fields[0] == "flops" and fields[1].isdigit()
                  and int(fields[1]) == len(values) - 1 and int(fields[1]) in samples
                  and int(fields[1]) not in states and re.fullmatch(r"[01xzXZ]{%d}" % flops, fields[2])):
                states[int(fields[1])] = fields[2].lower()[::-1]
            else:
                raise ValueError(f"{path}:{number}: cannot read {line.rstrip()[:120]!r}")
    if done is None:
        raise ValueError(f"{path}: the simulation did not finish (no 'done' line)")
    if done != cycles or len(values) != cycles:
        raise ValueError(f"{path}: {len(values)} cycles recorded, {cycles} expected")
    if sorted(states) != sorted(samples):
        raise ValueError(f"{path}: flops read at cycles {sorted(states)}, expected at {sorted(samples)}")
    streams = ["".join(word[CHAINS - 1 - chain] for word in values) for chain in range(CHAINS)]
    return streams, [states[sample] for sample in samples]


# A code read bit by bit over the loads, or None if a bit is unknown
def gather(bits):
    if any(bit not in "01" for bit in bits):
        return None
    return sum(int(bit) << load for load, bit in enumerate(bits))


def order_problems(chain, entry, streams, states, offset, loads, description):
    """The flop named at each position must hold that position's code, and scan_out must unload it."""
    held = []
    unloaded = []
    flip = entry["output_inverted"]
    for index, flop in enumerate(entry["flops"]):
        position = index + 1
        expected = loads.code(chain, position)
        bits = "".join({"0": "1", "1": "0"}.get(state[offset + index], "x") for state in states)
        found = gather(bits)
        if found != expected:
            what = "unknown bits" if found is None else f"the code of {loads.name(found, description)}"
            held.append(f"position {position}: {plain(flop)} holds {what}")
        bits = ""
        for load in range(loads.count):
            bit = streams[chain][loads.sample(load) + entry["length"] - position]
            bits += str(int(bit) ^ entry["inverted"][index] ^ flip) if bit in "01" else "x"
        found = gather(bits)
        if found != expected:
            what = "unknown bits" if found is None else f"the code of {loads.name(found, description)}"
            unloaded.append(f"position {position}: scan_out[{chain}] unloads {what} from {plain(flop)}")
    return held, unloaded


def shorten(chain, problems, most=6):
    lines = [f"chain {chain} {problem}" for problem in problems[:most]]
    if len(problems) > most:
        lines.append(f"chain {chain}: {len(problems) - most} more positions fail the same way")
    return lines


# Every lag at which one chain's pattern, true or inverted, is read back whole
def matches(stream, patterns, largest):
    found = []
    for source, pattern in enumerate(patterns):
        true = "".join(map(str, pattern))
        inverted = "".join("1" if bit == "0" else "0" for bit in true)
        for lag in range(1, largest + 1):
            window = stream[lag:lag + len(true)]
            if window == true:
                found.append((source, lag, False))
            elif window == inverted:
                found.append((source, lag, True))
    return found


def check(args):
    patterns = [chain_pattern(chain) for chain in range(CHAINS)]
    report = read_report(args.report)
    netlist = Netlist(args.netlist)
    description = read_description(args.description)
    loads = Loads(description, args.cycles)
    flops = sum(entry["length"] for entry in description.values())
    samples = [loads.sample(load) for load in range(loads.count)]
    recorded, states = read_observed(args.observed, loads.total, samples, flops)
    streams = [stream[:args.cycles] for stream in recorded]
    largest = args.cycles - len(patterns[0])
    if largest < args.limit:
        raise ValueError(f"{args.cycles} shift cycles cannot show a chain of {args.limit} flops")

    failures = []
    traced = set()
    print("chain  shift cycles  stitch report  netlist trace  description  lockups  inverting stages  output"
          "    flops held  unloaded  result")
    offset = 0
    for chain in range(CHAINS):
        problems = []
        expected = report[chain]
        entry = description[chain]
        if entry["length"] != expected["flops"] or entry["lockups"] != expected["lockups"]:
            problems.append(f"the description has {entry['length']} flops and {entry['lockups']} lockups,"
                            f" the stitch reports {expected['flops']} and {expected['lockups']}")
        if (entry["scan_in"], entry["scan_out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            problems.append(f"the description runs from {entry['scan_in']} to {entry['scan_out']}")
        held, unloaded = order_problems(chain, entry, recorded, states, offset, loads, description)
        offset += entry["length"]
        trace = netlist.trace(chain)
        if trace["problem"]:
            problems.append(f"netlist trace: {trace['problem']}")
        elif trace["source"] != chain:
            traced.update(trace["flops"])
            problems.append(f"netlist trace: scan_out[{chain}] is fed from scan_in[{trace['source']}]")
        else:
            traced.update(trace["flops"])
            if len(trace["flops"]) != expected["flops"]:
                problems.append(f"netlist has {len(trace['flops'])} flops on the chain, the stitch reports"
                                f" {expected['flops']}")
            if trace["lockups"] != expected["lockups"]:
                problems.append(f"netlist has {trace['lockups']} lockup latches, the stitch reports"
                                f" {expected['lockups']}")
            if plain(trace["flops"][0]) != expected["first"] or plain(trace["flops"][-1]) != expected["last"]:
                problems.append(f"netlist chain runs from {plain(trace['flops'][0])} to {plain(trace['flops'][-1])},"
                                f" the stitch reports {expected['first']} to {expected['last']}")

        found = matches(streams[chain], patterns, largest)
        own = [item for item in found if item[0] == chain]
        measured = "-"
        polarity = "-"
        if not found:
            problems.append(f"no pattern at scan_out[{chain}] within {largest} shift cycles"
                            f" ({streams[chain].count('x') + streams[chain].count('z')} of {args.cycles} reads unknown)")
        elif len(found) > 1:
            problems.append(f"pattern seen at scan_out[{chain}] {len(found)} times, at lags"
                            f" {', '.join(str(item[1]) for item in found)}")
        elif not own:
            problems.append(f"scan_out[{chain}] shows the pattern of scan_in[{found[0][0]}] after {found[0][1]} cycles")
        else:
            lag, inverted = own[0][1], own[0][2]
            measured = str(lag)
            polarity = "inverted" if inverted else "true"
            if lag != expected["flops"]:
                problems.append(f"measured {lag} shift cycles, the stitch reports {expected['flops']} flops")
            if lag > args.limit:
                problems.append(f"measured {lag} shift cycles, more than the limit of {args.limit} flops")
            if not trace["problem"] and inverted != bool(trace["inversions"] % 2):
                problems.append(f"output is {polarity}, but {trace['inversions']} inverting stages predict"
                                f" {'inverted' if trace['inversions'] % 2 else 'true'}")
        if expected["flops"] > args.limit:
            problems.append(f"the stitch reports {expected['flops']} flops, more than the limit of {args.limit}")

        stages = trace.get("inversions", "-") if not trace["problem"] else "-"
        lockups = trace.get("lockups", "-") if not trace["problem"] else "-"
        length = len(trace["flops"]) if not trace["problem"] else "-"
        result = "FAIL" if problems or held or unloaded else "pass"
        right_held = f"{entry['length'] - len(held)}/{entry['length']}"
        right_unloaded = f"{entry['length'] - len(unloaded)}/{entry['length']}"
        print(f"{chain:5}  {measured:>12}  {expected['flops']:>13}  {length!s:>13}  {entry['length']:>11}"
              f"  {lockups!s:>7}  {stages!s:>16}  {polarity:8}  {right_held:>10}  {right_unloaded:>8}  {result}")
        failures += [f"FAIL chain {chain}: {problem}" for problem in problems]
        failures += [f"FAIL {line}" for line in shorten(chain, held) + shorten(chain, unloaded)]

    untraced = netlist.scan_flops() - traced
    if untraced:
        failures.append(f"FAIL {len(untraced)} scan flops are on no chain from scan_in to scan_out,"
                        f" such as {plain(sorted(untraced)[0])}")
    total = sum(row["flops"] for row in report.values())
    print(f"{len(netlist.scan_flops())} scan flops in the netlist, {total} in the stitch report,"
          f" {flops} in the description; {args.cycles} shift cycles of the pattern, then {loads.count} loads"
          f" of {loads.length} cycles and an unload, {loads.total} cycles simulated")
    for failure in failures:
        print(failure)
    if failures:
        return 1
    print(f"PASS {CHAINS} chains, every flop at its position of the description")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--cycles", type=int, required=True)
    stimulus.add_argument("--description", required=True)
    stimulus.add_argument("-o", "--output", required=True)
    stimulus.add_argument("--probes", required=True)
    stimulus.add_argument("--settings", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--netlist", required=True)
    checker.add_argument("--report", required=True)
    checker.add_argument("--description", required=True)
    checker.add_argument("--observed", required=True)
    checker.add_argument("--cycles", type=int, required=True)
    checker.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    try:
        if args.command == "stimulus":
            description = read_description(args.description)
            loads = write_stimulus(args.output, args.cycles, description)
            write_probes(args.probes, description)
            with open(args.settings, "w") as handle:
                handle.write(f"+cycles={loads.total} +probe_first={loads.sample(0)} +probe_every={loads.length}"
                             f" +probe_count={loads.count}\n")
            return 0
        return check(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
