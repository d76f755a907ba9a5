#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)")
STATE = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
STATE_KEYS = {"clocked_on", "next_state", "clear", "preset", "data_in", "enable"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.states = []
        self.statetable = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def braces(line):
    if '"' in line:
        line = re.sub(r'"[^"]*"', "", line)
    return line.count("{") - line.count("}")


# LIBERTY READER
# Only the cells that are asked for are kept, and of them only pin
# directions, pin functions and the ff and latch groups.
def read_liberty(path, wanted, cells):
    depth = 0
    cell = None
    cell_depth = 0
    group = None
    group_depth = 0
    with open_text(path) as handle:
        for line in handle:
            if cell is None:
                match = CELL.match(line)
                if match and match.group(1) in wanted and match.group(1) not in cells:
                    cell = Cell(match.group(1))
                    cell_depth = depth
                depth += braces(line)
                continue
            if group is None:
                match = PIN.match(line)
                if match and depth == cell_depth + 1:
                    group = ("pin", match.group(1), {})
                    group_depth = depth
                else:
                    match = STATE.match(line)
                    if match:
                        group = (match.group(1), (match.group(2), match.group(3)), {})
                        group_depth = depth
                    elif line.strip().startswith("statetable"):
                        cell.statetable = True
            elif depth == group_depth + 1:
                match = ATTRIBUTE.match(line)
                if match:
                    group[2][match.group(1)] = match.group(2).strip()
            depth += braces(line)
            if group is not None and depth <= group_depth:
                kind, name, attributes = group
                if kind == "pin":
                    cell.pins[name] = attributes
                else:
                    cell.states.append((kind, name, attributes))
                group = None
            if depth <= cell_depth:
                cells[cell.name] = cell
                cell = None


# FUNCTION TRANSLATION
# Liberty's operators: ! and ' for not, ^ for xor, * & and juxtaposition
# for and, + | for or
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w$]*)|([01])|(.))")


def tokens(text):
    items = []
    for match in TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            items.append(("name", name))
        elif constant:
            items.append(("const", constant))
        elif symbol and not symbol.isspace():
            items.append(("op", symbol))
    return items


def translate(text, rename):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else ("end", "")

    def take():
        nonlocal position
        item = peek()
        position += 1
        return item

    def primary():
        kind, value = take()
        if kind == "name":
            term = rename.get(value, value)
        elif kind == "const":
            term = "1'b" + value
        elif (kind, value) == ("op", "!"):
            term = "~" + primary()
        elif (kind, value) == ("op", "("):
            term = "(" + disjunction() + ")"
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == ("op", "'"):
            take()
            term = "~" + term
        return term

    # Not binds first, then xor, then and, then or
    def exclusive():
        terms = [primary()]
        while peek() == ("op", "^"):
            take()
            terms.append(primary())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def conjunction():
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                terms.append(exclusive())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                terms.append(exclusive())
            else:
                return " & ".join(terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(conjunction())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(items):
        raise ValueError(f"trailing text in function {text!r}")
    return result


# MODELS
def model(cell):
    inputs = sorted(name for name, pin in cell.pins.items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in cell.pins.items() if pin.get("direction") == "output")
    if cell.statetable:
        raise ValueError(f"{cell.name} is described by a state table and needs a model of its own")
    rename = {}
    body = []
    for kind, (state, inverse), attributes in cell.states:
        rename[state] = f"state_{state}"
        rename[inverse] = f"(~state_{state})"
    for kind, (state, inverse), attributes in cell.states:
        extra = set(attributes) & {"clear", "preset"}
        if extra:
            raise ValueError(f"{cell.name} has an asynchronous {' and '.join(sorted(extra))}, which is not modelled")
        body.append(f"  reg state_{state};")
        if kind == "ff":
            clock = attributes["clocked_on"].replace(" ", "")
            edge = "posedge"
            if clock.startswith("!"):
                edge, clock = "negedge", clock[1:]
            if clock not in inputs:
                raise ValueError(f"{cell.name}: clock {attributes['clocked_on']!r} is not a pin")
            body.append(f"  always @({edge} {clock}) state_{state} <= {translate(attributes['next_state'], rename)};")
        else:
            enable = translate(attributes["enable"], rename)
            data = translate(attributes["data_in"], rename)
            body.append(f"  always @* if ({enable}) state_{state} <= {data};")
    for name in outputs:
        function = cell.pins[name].get("function")
        if function is None:
            raise ValueError(f"{cell.name}: output {name} has no function")
        body.append(f"  assign {name} = {translate(function, rename)};")
    ports = ", ".join(outputs + inputs)
    lines = [f"module {cell.name} ({ports});"]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  input {name};" for name in inputs]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlist):
    cells = set()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--external", action="append", default=[], help="cells whose model is given elsewhere")
    parser.add_argument("--physical", action="append", default=[], help="pattern of cells without function")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    wanted = set()
    for netlist in args.netlist:
        wanted |= used_cells(netlist)
    wanted -= set(args.external)
    physical = {name for name in wanted if any(fnmatch.fnmatch(name, pattern) for pattern in args.physical)}
    wanted -= physical
    cells = {}
    for path in args.lib:
        read_liberty(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"liberty_models: {len(missing)} cells have no Liberty view, such as {' '.join(missing[:5])}",
              file=sys.stderr)
        return 1

    try:
        text = [model(cells[name]) for name in sorted(cells)]
    except (KeyError, ValueError) as error:
        print(f"liberty_models: {error}", file=sys.stderr)
        return 1
    text += [f"module {name} ();\nendmodule" for name in sorted(physical)]

    # Written under a new name first, so a failed run leaves no models behind
    part = args.output + ".part"
    with open(part, "w") as handle:
        handle.write("// Cell models written by scripts/liberty_models.py from the Liberty views.\n")
        handle.write("\n\n".join(text) + "\n")
    os.replace(part, args.output)
    print(f"liberty_models: {len(cells)} cells from {len(args.lib)} Liberty files, {len(physical)} physical cells,"
          f" {len(args.external)} left to other models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
