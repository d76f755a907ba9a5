import argparse
import gzip
import pathlib
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()([^;]*?)(\)\s*;)", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
CELL = re.compile(r"^([A-Z]+\d*)(x\w+?_ASAP7_75t_\w+)$")

# Each function and its dual, with the same pins
DUALS = {
    "AND2": "OR2", "OR2": "AND2",
    "NAND2": "NOR2", "NOR2": "NAND2",
    "NAND3": "NOR3", "NOR3": "NAND3",
    "AO21": "OA21", "OA21": "AO21",
    "AOI21": "OAI21", "OAI21": "AOI21",
    "AO22": "OA22", "OA22": "AO22",
    "AOI22": "OAI22", "OAI22": "AOI22",
}


# Inputs each case holds while a difference is sought. Holding inputs only
# removes runs, so a difference found with them is one of the free job too,
# and a case can never pass by them. The first AND2 of the placed netlist
# decodes the bank within its group for the open-row table of subchannel 0,
# and its difference needs an activate and a later request of subchannel 0
# in the same group and row. The rows, the bank group and the subchannel of
# both are held at 0, so that such a pair costs the search no wide compare.
HELD = {
    "port_gate": [],
    "first_and2": [f"seq0_evt_row[{bit}]=0" for bit in range(18)]
                  + [f"mesh_req_hdr[{13 + bit}]=0" for bit in range(18)]
                  + [f"seq0_evt_bank[{bit}]=0" for bit in range(2, 5)]
                  + [f"mesh_req_hdr[{8 + bit}]=0" for bit in range(2, 5)]
                  + ["mesh_req_hdr[7]=0"],
}


def library_cells(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))
    return names


def dual(cell, cells):
    match = CELL.match(cell)
    if not match or match.group(1) not in DUALS:
        return None
    other = DUALS[match.group(1)] + match.group(2)
    return other if other in cells else None


def pick_first(instances, function):
    for instance in instances:
        match = CELL.match(instance.group(2))
        if match and match.group(1) == function:
            return instance
    sys.exit(f"no {function} cell in the netlist")


def pick_port_driver(instances, port):
    drivers = {}
    for instance in instances:
        for pin, net in CONNECTION.findall(instance.group(6)):
            if pin in ("Y", "QN"):
                drivers[net] = instance
    buffer = drivers.get(port)
    if buffer is None or not buffer.group(2).startswith("BUF"):
        sys.exit(f"{port} is not driven by a buffer")
    inputs = dict(CONNECTION.findall(buffer.group(6)))
    gate = drivers.get(inputs.get("A"))
    if gate is None:
        sys.exit(f"the buffer of {port} has no driven input")
    return gate


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one gate changed to its dual.")
    parser.add_argument("--case", required=True, choices=["port_gate", "first_and2"])
    parser.add_argument("--port", default="ahb_hrdata[0]", help="output port of the case port_gate")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--held", help="file for the held inputs of the case, one NAME=VALUE a line")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    instances = list(INSTANCE.finditer(text))
    cells = library_cells(args.lib)

    # CHOSEN GATE
    if args.case == "first_and2":
        gate = pick_first(instances, "AND2")
    else:
        gate = pick_port_driver(instances, args.port)
    other = dual(gate.group(2), cells)
    if other is None:
        sys.exit(f"{gate.group(4)} ({gate.group(2)}) has no dual in the libraries")

    # FAULT COPY
    start, end = gate.span(2)
    pathlib.Path(args.out).write_text(text[:start] + other + text[end:])
    print(f"{args.case}: {gate.group(4)} {gate.group(2)} made {other}")

    # HELD INPUTS
    if args.held:
        pathlib.Path(args.held).write_text("".join(f"{item}\n" for item in HELD[args.case]))
    if HELD[args.case]:
        print(f"{args.case}: {len(HELD[args.case])} input bits held")


if __name__ == "__main__":
    main()
