#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

MACROS = ("fakeram7_256x32", "fakeram7_64x28")
REPEATER = re.compile(r"^(BUF|INV|HB)")
WIRE_SHARE = 0.4           # wire and repeater delay over the data path that makes a path a wire path
LINE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def read_paths(path):
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "end": None, "group": None, "slack": None, "points": []}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
        else:
            match = LINE.match(line)
            if match:
                numbers = [float(v) for v in match.group(1).split()]
                current["points"].append({"numbers": numbers, "pin": match.group(3), "cell": match.group(4)})
    return [p for p in paths if p["slack"] is not None and p["points"]]


def unit_of(name):
    if "." not in name:
        return "port or top"
    return name.replace("\\", "").split(".")[0]


def classify(path):
    cell_delay = wire_delay = repeater_delay = 0.0
    stages = 0
    # The data path starts at the launching pin, after the clock network.
    points = path["points"]
    first = 0
    for index, point in enumerate(points):
        if point["cell"] in ("in",) or point["pin"].endswith(("/QN", "/Q")) or point["cell"] in MACROS:
            first = index
            break
    for point in points[first + 1:]:
        numbers = point["numbers"]
        if len(numbers) < 3:
            continue
        delay = numbers[-2]
        if len(numbers) >= 5:
            cell_delay += delay
            if REPEATER.match(point["cell"]):
                repeater_delay += delay
            else:
                stages += 1
        else:
            wire_delay += delay
    total = cell_delay + wire_delay
    share = (wire_delay + repeater_delay) / total if total > 0 else 0.0
    touches_macro = any(p["cell"] in MACROS for p in (points[first], points[-1]))
    if touches_macro:
        cause = "macro"
    elif share >= WIRE_SHARE:
        cause = "wire"
    else:
        cause = "logic depth"
    return {"cause": cause, "stages": stages, "share": share, "data": total}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks output with input pins, fanout and cap")
    parser.add_argument("--show", type=int, default=6)
    args = parser.parse_args()

    paths = read_paths(args.report)
    failing = [p for p in paths if p["slack"] < 0]
    groups = defaultdict(list)
    units = defaultdict(list)
    for path in failing:
        path.update(classify(path))
        groups[path["cause"]].append(path)
        units[(unit_of(path["start"]), unit_of(path["end"]))].append(path)

    print(f"{len(paths)} paths read, {len(failing)} failing")
    print()
    print(f"{'cause':<12} {'paths':>6} {'worst ps':>9} {'stages':>7} {'wire share':>11}")
    for cause in ("logic depth", "wire", "macro"):
        members = groups.get(cause, [])
        if not members:
            print(f"{cause:<12} {0:>6}")
            continue
        worst = min(p["slack"] for p in members)
        stages = sum(p["stages"] for p in members) / len(members)
        share = sum(p["share"] for p in members) / len(members)
        print(f"{cause:<12} {len(members):>6} {worst:>9.1f} {stages:>7.1f} {100 * share:>10.0f}%")

    print()
    print(f"{'from unit':<24} {'to unit':<24} {'paths':>6} {'worst ps':>9}")
    for (start, end), members in sorted(units.items(), key=lambda item: min(p["slack"] for p in item[1]))[:12]:
        print(f"{start:<24} {end:<24} {len(members):>6} {min(p['slack'] for p in members):>9.1f}")

    for cause in ("logic depth", "wire", "macro"):
        members = sorted(groups.get(cause, []), key=lambda p: p["slack"])[:args.show]
        if members:
            print()
            print(f"worst {cause} paths")
            for path in members:
                print(f"  {path['slack']:8.1f} ps  {path['stages']:3d} stages  wire {100 * path['share']:3.0f}%  "
                      f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
