import argparse
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--arcs", nargs=3, metavar=("SS", "TT", "FF"), required=True)
parser.add_argument("--output", default="bist_done")
parser.add_argument("--input", default="mesh_req_valid")
args = parser.parse_args()
corners = ("SS", "TT", "FF")

# WORST VALUE OF EACH ARC
# The model gives a late and an early clock-to-output arc a pin, so the
# worst of the two is taken.
arcs = {}
for corner, path in zip(corners, args.arcs):
    worst = defaultdict(lambda: float("-inf"))
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"corner_order: {path} lists no arc")
    for line in lines:
        fields = line.split("|")
        if len(fields) != 5:
            sys.exit(f"corner_order: unparsed line in {path}: {line}")
        role, start, end, _, late = fields
        key = (role, start, end)
        worst[key] = max(worst[key], float(late))
    arcs[corner] = dict(worst)

problems = []
for corner in ("TT", "FF"):
    if set(arcs[corner]) != set(arcs["SS"]):
        problems.append(f"{corner} has {len(set(arcs[corner]) ^ set(arcs['SS']))} arcs that SS lacks or the other way round")


def row(label, key):
    values = [arcs[corner].get(key) for corner in corners]
    if None in values:
        problems.append(f"no arc {key} at every corner")
        return
    print(f"{label:44s} " + " ".join(f"{value:9.2f}" for value in values))


# ARCS SIDE BY SIDE
print(f"{'arc (ps)':44s} " + " ".join(f"{corner:>9s}" for corner in corners))
outputs = [key for key in arcs["SS"] if key[0] == "Reg_Clk_to_Q"]
by_end = {key[2]: key for key in outputs}
if args.output not in by_end:
    sys.exit(f"corner_order: no clock-to-output arc to {args.output}")
row(f"clock-to-output {by_end[args.output][1]} to {args.output}", by_end[args.output])
for role in ("setup", "hold"):
    keys = [key for key in arcs["SS"] if key[0] == role and key[2] == args.input]
    if not keys:
        sys.exit(f"corner_order: no {role} arc at {args.input}")
    row(f"{role} of {args.input} to {keys[0][1]}", keys[0])
worst_key = {corner: max((key for key in outputs), key=lambda key: arcs[corner].get(key, float("-inf")))
             for corner in corners}
print(f"{'worst clock-to-output (pin at each corner)':44s} "
      + " ".join(f"{arcs[corner][worst_key[corner]]:9.2f}" for corner in corners)
      + "  " + ", ".join(worst_key[corner][2] for corner in corners))

# FAST BELOW SLOW
# With several corners in one session the fast model takes the slow
# clock-to-output, so every output must be faster at FF than at SS.
slower = [key[2] for key in outputs if key in arcs["FF"] and arcs["FF"][key] >= arcs["SS"][key]]
print(f"outputs with FF clock-to-output not below SS: {len(slower)} of {len(outputs)}")
if slower:
    problems.append(f"FF clock-to-output not below SS at {len(slower)} outputs, such as {slower[:4]}")
ratio = [arcs["FF"][key] / arcs["SS"][key] for key in outputs if key in arcs["FF"] and arcs["SS"][key] > 0]
if ratio:
    print(f"FF over SS clock-to-output: {min(ratio):.3f} to {max(ratio):.3f}")

if problems:
    for problem in problems:
        print(f"corner order: {problem}")
    sys.exit(1)
print("corner order: FF below SS at every clock-to-output arc, same arcs at every corner")
