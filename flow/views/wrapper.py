import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--cell", default="pothole_mcs")
parser.add_argument("--top", default="pothole_mcs_wrapper")
args = parser.parse_args()

# PINS OF THE ABSTRACT
pins = {}
macro = None
pin = None
for line in Path(args.lef).read_text().splitlines():
    word = line.split()
    if word[:1] == ["MACRO"]:
        macro = word[1]
    elif macro == args.cell and word[:1] == ["PIN"]:
        pin = word[1]
        pins[pin] = {"direction": None, "use": "SIGNAL"}
    elif pin and word[:1] == ["DIRECTION"]:
        pins[pin]["direction"] = word[1].lower()
    elif pin and word[:1] == ["USE"]:
        pins[pin]["use"] = word[1]
    elif pin and word[:2] == ["END", pin]:
        pin = None
if macro is None or not pins:
    sys.exit(f"wrapper: no pins of {args.cell} in {args.lef}")
missing = [name for name, pin in pins.items() if pin["direction"] is None]
if missing:
    sys.exit(f"wrapper: pins without a direction: {missing[:5]}")

# BUSES
# Bit pins are gathered into one bus port, whose range must be whole.
ports = {}
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    port = ports.setdefault(base, {"direction": pin["direction"], "bits": []})
    if port["direction"] != pin["direction"]:
        sys.exit(f"wrapper: bus {base} mixes directions")
    if bit is not None:
        port["bits"].append(bit)
for base, port in ports.items():
    bits = sorted(port["bits"])
    if bits and bits != list(range(len(bits))):
        sys.exit(f"wrapper: bus {base} has bits {bits[0]} to {bits[-1]} with gaps")

# WRAPPER NETLIST
lines = [f"module {args.top} ({', '.join(ports)});"]
for base, port in ports.items():
    width = f"[{len(port['bits']) - 1}:0] " if port["bits"] else ""
    lines.append(f"  {port['direction']} {width}{base};")
connections = ",\n    ".join(f".{base}({base})" for base in ports)
lines += [f"  {args.cell} u_block (\n    {connections});", "endmodule"]
Path(args.out).write_text("\n".join(lines) + "\n")

signals = sum(max(1, len(port["bits"])) for port in ports.values())
print(f"wrapper: {len(ports)} ports, {signals} signal pins, "
      f"{sum(pin['use'] in ('POWER', 'GROUND') for pin in pins.values())} supply pins left out")
