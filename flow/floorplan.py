#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# OUTLINE
UTILIZATION = 0.52
ASPECT = 5.0
MARGIN = 2.16          # die edge to core edge, room for the pins
ROW = 0.27
SITE = 0.054
# Macros are placed with their M4 pins on track (0.048 um). A margin of
# 2.16 um puts the header slices on track flush with the south edge, and the
# retry lists are set down to the track below the north edge.
PIN_TRACK = 0.048

# SLOTS ALONG EACH HALF, FROM THE CENTRE OUTWARD
CENTRE_HALF = 20.0     # ingress, admission, list heads and grant
HEADER_SLOT = 25.0
RETRY_SLOT = 18.0
END_REGION = 16.0      # AHB, CDC, MBIST and scan in the west, spare rows in the east
MIN_MIDDLE = 10.0      # entry array, row-hit tracker and picker
MIN_ROWS_UNDER = 14.0  # rows below the retry lists, tall enough for taps
HALO = 1.08
MIN_CHANNEL = 8.0
# The header slices have M4 pins 0.048 um from their lower edge, which the
# router cannot reach against the obstruction of an abutting slice below.
# Two M4 tracks between slices keep the pins on track.
SLICE_GAP = 0.096

RETRY_MASTER = "fakeram7_256x32"
HEADER_MASTER = "fakeram7_64x28"
RETRY_COUNT = 8
HEADER_COUNT = 8

# PIN TRACKS (die coordinates)
VERTICAL_PIN_LAYER = "M5"      # north and south edges
HORIZONTAL_PIN_LAYER = "M4"    # west edge
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_PITCH_TRACKS = {"north": 5, "south_outer": 7, "south_inner": 8, "west": 9}

SCAN_TWINS = [
    (re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$"), "SDFHx{}_ASAP7_75t_{}"),
    (re.compile(r"^DFFLQNx(\d)_ASAP7_75t_(\w+)$"), "SDFLx{}_ASAP7_75t_{}"),
]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pin_x": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin = None
            elif name and pin and words[0] == "RECT":
                x1, x2 = float(words[1]), float(words[3])
                macros[name]["pin_x"].append((x1 + x2) / 2)
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = text[start.end():]
    body = body[:re.search(r"^\s*endmodule\b", body, re.M).start()]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        names = [n.strip() for n in match.group(5).split(",") if n.strip()]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                ports += [f"{name}[{i}]" for i in range(low, high + step, step)]
            else:
                ports.append(name)
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body, re.M)
    return ports, instances


def scan_twin(master):
    for pattern, twin in SCAN_TWINS:
        match = pattern.match(master)
        if match:
            return twin.format(*match.groups())
    return master


def place_row(names, first, pitch, direction):
    return [(name, round(first + direction * i * pitch, 4)) for i, name in enumerate(names)]


def fit_pitch(count, span, preferred_tracks, what):
    tracks = preferred_tracks
    while tracks >= 2 and count * tracks * TRACK_PITCH > span:
        tracks -= 1
    if tracks < 2:
        sys.exit(f"floorplan: {count} {what} pins do not fit in {span:.2f} um")
    return tracks * TRACK_PITCH


def on_track(value):
    return round(TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pothole_mcs")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pins", required=True, help="folder of the pin order files")
    parser.add_argument("--slot", help="DEF whose DIEAREA the die must keep, in place of the utilization target")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef_macros(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)

    # CELL AREA AFTER THE SCAN SWAP
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    counts = {RETRY_MASTER: 0, HEADER_MASTER: 0}
    flops = 0
    for master, _ in instances:
        if master in counts:
            counts[master] += 1
            width, height = lef[master]["size"]
            macro_area += width * height
            continue
        twin = scan_twin(master)
        if twin != master:
            flops += 1
        if twin not in lef:
            unknown.add(master)
            continue
        width, height = lef[twin]["size"]
        cell_area += width * height
    if unknown:
        sys.exit("floorplan: no LEF size for " + ", ".join(sorted(unknown)[:10]))
    if counts[RETRY_MASTER] != RETRY_COUNT or counts[HEADER_MASTER] != HEADER_COUNT:
        sys.exit(f"floorplan: expected {RETRY_COUNT} {RETRY_MASTER} and {HEADER_COUNT} {HEADER_MASTER}, "
                 f"found {counts[RETRY_MASTER]} and {counts[HEADER_MASTER]}")

    # OUTLINE
    # The die is 5:1 and the core sits MARGIN inside it, so solve
    # (5h - 2m)(h - 2m) = area for the die height h.
    # The die is 5:1 and the core sits MARGIN inside it. Of the core heights
    # on the row-pair grid, the one nearest the utilization target is taken.
    needed = (cell_area + macro_area) / UTILIZATION
    best = None
    for rows in range(2, 2000, 2):
        core_height = round(rows * ROW, 4)
        die_height = round(core_height + 2 * MARGIN, 4)
        die_width = round(ASPECT * die_height, 4)
        core_width = round(die_width - 2 * MARGIN, 4)
        miss = abs((cell_area + macro_area) / (core_width * core_height) - UTILIZATION)
        if best is None or miss < best[0]:
            best = (miss, core_height, core_width, die_height, die_width)
        if core_width * core_height > 2 * needed:
            break
    _, core_height, core_width, die_height, die_width = best

    # A layout in an earlier release's slot keeps its die whatever its cells.
    if args.slot:
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.slot).read_text())
        area = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", Path(args.slot).read_text())
        if not match or not area:
            sys.exit(f"floorplan: no units or DIEAREA from the origin in {args.slot}")
        unit = int(match.group(1))
        die_width = round(int(area.group(1)) / unit, 4)
        die_height = round(int(area.group(2)) / unit, 4)
        core_height = round(die_height - 2 * MARGIN, 4)
        core_width = round(die_width - 2 * MARGIN, 4)
        rows = core_height / ROW
        if abs(rows - round(rows)) > 1e-6 or round(rows) % 2:
            sys.exit(f"floorplan: the slot's core height {core_height} is no whole number of row pairs")
    core_area = core_width * core_height
    utilization = (cell_area + macro_area) / core_area

    retry_width, retry_height = lef[RETRY_MASTER]["size"]
    header_width, header_height = lef[HEADER_MASTER]["size"]
    for master in (RETRY_MASTER, HEADER_MASTER):
        pin_x = lef[master]["pin_x"]
        if not pin_x or max(pin_x) > lef[master]["size"][0] / 2:
            sys.exit(f"floorplan: {master} signal pins are expected on its left edge")
    retry_channel = RETRY_SLOT - retry_width
    header_channel = HEADER_SLOT - header_width
    if min(retry_channel, header_channel) < MIN_CHANNEL:
        sys.exit("floorplan: a slot leaves less than the pin channel")

    # SLOTS, WEST HALF IN CORE COORDINATES
    # Pins are on the macros' left edge, so the west half flips them (MY)
    # to face the centre and the east half keeps R0.
    centre = core_width / 2
    header_left = centre - CENTRE_HALF - HEADER_SLOT
    middle = centre - CENTRE_HALF - HEADER_SLOT - 4 * RETRY_SLOT - END_REGION
    if middle < MIN_MIDDLE:
        sys.exit(f"floorplan: the core is too narrow for the slots (middle region {middle:.1f} um)")
    retry_band_left = END_REGION
    retry_bottom = snap_down(MARGIN + core_height - retry_height, PIN_TRACK) - MARGIN
    if retry_bottom < MIN_ROWS_UNDER:
        sys.exit("floorplan: the core is too low for rows under the retry lists")

    slots = []
    for cls in range(4):
        x = snap(retry_band_left + cls * RETRY_SLOT, SITE)
        slots.append({"kind": "retry", "sub": 0, "index": cls, "master": RETRY_MASTER,
                      "x": x, "y": round(retry_bottom, 4), "orient": "MY",
                      "width": retry_width, "height": retry_height, "channel": retry_channel})
    for slice_index in range(4):
        slots.append({"kind": "header", "sub": 0, "index": slice_index, "master": HEADER_MASTER,
                      "x": snap(header_left, SITE), "y": round(slice_index * (header_height + SLICE_GAP), 4), "orient": "MY",
                      "width": header_width, "height": header_height, "channel": header_channel})

    # East half is the mirror image about the centre line.
    for slot in list(slots):
        mirror = dict(slot)
        mirror["sub"] = 1
        mirror["x"] = snap(core_width - slot["x"] - slot["width"], SITE)
        mirror["orient"] = "R0"
        slots.append(mirror)
    for slot in slots:
        slot["die_x"] = round(slot["x"] + MARGIN, 4)
        slot["die_y"] = round(slot["y"] + MARGIN, 4)

    # PINS
    orders = {}
    for edge, name in (("north", "mesh_north.txt"), ("south", "sequencer_south.txt"), ("west", "ahb_test_west.txt")):
        orders[edge] = [line.strip() for line in Path(args.pins, name).read_text().splitlines() if line.strip()]
    listed = [pin for edge in orders.values() for pin in edge]
    missing = sorted(set(ports) - set(listed))
    extra = sorted(set(listed) - set(ports))
    duplicated = sorted({pin for pin in listed if listed.count(pin) > 1})
    if missing or extra or duplicated:
        sys.exit(f"floorplan: pin orders disagree with the netlist: missing {missing[:8]}, "
                 f"unknown {extra[:8]}, repeated {duplicated[:8]}")

    placed = []
    die_centre = MARGIN + centre

    north = orders["north"]
    pitch = fit_pitch(len(north), 2 * CENTRE_HALF, PIN_PITCH_TRACKS["north"], "north")
    first = on_track(die_centre - (len(north) - 1) * pitch / 2)
    placed += [("north", name, x, die_height, VERTICAL_PIN_LAYER) for name, x in place_row(north, first, pitch, 1)]

    south = orders["south"]
    half = len(south) // 2
    sub0, sub1 = south[:half], south[half:][::-1]
    if [p.replace("seq1_", "seq0_", 1) for p in sub1] != sub0:
        sys.exit("floorplan: the sequencer order of subchannel 1 must mirror subchannel 0")
    cut = next(i for i, name in enumerate(sub0) if name.startswith("seq0_cmd"))
    outer, inner = sub0[:cut], sub0[cut:]
    column_left = MARGIN + header_left - HALO
    column_right = MARGIN + header_left + header_width + HALO
    outer_pitch = fit_pitch(len(outer), column_left - (MARGIN + retry_band_left + 4 * RETRY_SLOT),
                            PIN_PITCH_TRACKS["south_outer"], "sequencer")
    inner_pitch = fit_pitch(len(inner), die_centre - column_right - 1.0, PIN_PITCH_TRACKS["south_inner"], "command")
    west_half = place_row(outer[::-1], on_track(column_left - outer_pitch), outer_pitch, -1)[::-1]
    west_half += place_row(inner, on_track(column_right + inner_pitch), inner_pitch, 1)
    for name, x in west_half:
        placed.append(("south", name, x, 0.0, VERTICAL_PIN_LAYER))
        placed.append(("south", name.replace("seq0_", "seq1_", 1), on_track(die_width - x), 0.0, VERTICAL_PIN_LAYER))

    west = orders["west"]
    pitch = fit_pitch(len(west), die_height - 2 * MARGIN, PIN_PITCH_TRACKS["west"], "west")
    top = on_track(die_height / 2 + (len(west) - 1) * pitch / 2)
    placed += [("west", name, 0.0, y, HORIZONTAL_PIN_LAYER) for name, y in place_row(west, top, pitch, -1)]

    # OUTPUTS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    core = (MARGIN, MARGIN, round(MARGIN + core_width, 4), round(MARGIN + core_height, 4))
    (out / "floorplan.mk").write_text(
        "# Generated by flow/floorplan.py from the netlist's cell area\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n"
        f"export MACRO_ROWS_HALO_X = {HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO}\n")

    lines = ["# Generated by flow/floorplan.py", f"set macro_halo {HALO}", "set macro_slots {"]
    for slot in slots:
        lines.append(f"  {{{slot['kind']} {slot['sub']} {slot['index']} {slot['master']} "
                     f"{slot['die_x']} {slot['die_y']} {slot['orient']} {slot['channel']:.3f}}}")
    lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    pins_tcl = ["# Generated by flow/floorplan.py from flow/pins"]
    for edge, name, x, y, layer in placed:
        pins_tcl.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(pins_tcl) + "\n")

    figures = {
        "netlist": args.netlist,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "scan_flops": flops,
        "utilization": round(utilization, 4),
        "die": [0.0, 0.0, die_width, die_height],
        "core": list(core),
        "halo": HALO,
        "min_channel": MIN_CHANNEL,
        "slots": slots,
        "regions": {"end": END_REGION, "retry_slot": RETRY_SLOT, "middle": round(middle, 3),
                    "header_slot": HEADER_SLOT, "centre_half": CENTRE_HALF},
        "pins": [{"edge": edge, "name": name, "x": x, "y": y, "layer": layer} for edge, name, x, y, layer in placed],
        "pin_orders": orders,
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=1) + "\n")

    print(f"floorplan: cells {cell_area:.0f} um2 after scan swap ({flops} flops), macros {macro_area:.0f} um2")
    print(f"floorplan: die {die_width} x {die_height}, core {core_width} x {core_height}, "
          f"utilization {100 * utilization:.1f}%, middle region {middle:.1f} um per half")


if __name__ == "__main__":
    main()
