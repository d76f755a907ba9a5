#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import deque

parser = argparse.ArgumentParser()
parser.add_argument("--json", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--allow", required=True, help="regular expression on the register's net name")
args = parser.parse_args()

design = json.load(open(args.json))
module = design["modules"].get(args.top)
if module is None:
    sys.exit(f"no module {args.top} in {args.json}")
port = module["ports"].get(args.pin)
if port is None or port["direction"] != "input":
    sys.exit(f"{args.top} has no input port {args.pin}")

# NETS AND LOADS
names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or net.get("hide_name", 0) == 0):
            names[bit] = name
loads = {}
for cell_name, cell in module["cells"].items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if pin not in directions:
            sys.exit(f"cell {cell_name} ({cell['type']}) gives no direction for pin {pin}")
        if directions[pin] == "input":
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((cell_name, pin))

# WALK THROUGH LOGIC
# A cell with state, a memory or a black box ends the walk at its input.
def is_storage(cell):
    kind = cell["type"]
    return "dff" in kind or "dlatch" in kind or "mem" in kind or not kind.startswith("$")

reached = []
seen_bits = set(bit for bit in port["bits"] if isinstance(bit, int))
queue = deque(seen_bits)
seen_cells = set()
while queue:
    bit = queue.popleft()
    for cell_name, pin in loads.get(bit, []):
        cell = module["cells"][cell_name]
        if is_storage(cell):
            outputs = [b for p, bits in cell["connections"].items()
                       if cell["port_directions"][p] == "output" for b in bits if isinstance(b, int)]
            label = names.get(outputs[0], cell_name) if outputs else cell_name
            reached.append((label, cell["type"], pin))
            continue
        if cell_name in seen_cells:
            continue
        seen_cells.add(cell_name)
        for out_pin, bits in cell["connections"].items():
            if cell["port_directions"][out_pin] != "output":
                continue
            for out_bit in bits:
                if isinstance(out_bit, int) and out_bit not in seen_bits:
                    seen_bits.add(out_bit)
                    queue.append(out_bit)

outputs_reached = [name for name, net in module["ports"].items()
                   if net["direction"] == "output" and any(bit in seen_bits for bit in net["bits"])]

# VERDICT
allowed = re.compile(args.allow)
bad = [item for item in reached if not allowed.search(item[0])]
for label, kind, pin in sorted(set(reached)):
    mark = "ok " if allowed.search(label) else "BAD"
    print(f"{mark} {args.pin} -> {label} ({kind}, pin {pin})")
for name in outputs_reached:
    print(f"BAD {args.pin} -> output port {name}")
if not reached:
    sys.exit(f"{args.pin} reaches no register, so the walk found nothing to judge")
if bad or outputs_reached:
    sys.exit(f"{args.pin} reaches {len(bad) + len(outputs_reached)} load(s) other than its synchronizer")
print(f"{args.pin} reaches only its synchronizer: {len(reached)} register input(s)")
