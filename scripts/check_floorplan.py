#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PLACED_CEILING = 0.57      # placement and its repair may add this much before the clock tree
ASPECT = 5.0
ASPECT_TOLERANCE = 0.02
MIN_HALO = 1.0
MIN_CHANNEL = 8.0
TAP_ROOM = 0.5
RETRY_MASTER = "fakeram7_256x32"
HEADER_MASTER = "fakeram7_64x28"
CHAIN_COUNT = 16
CHAIN_LIMIT = 600
SLVT_LIMIT = 0.35
MESH_SPAN = 1 / 8          # mesh pins within this share of the die width either side of the centre
CLOCK_SPAN = 2.0           # ck_mc and mc_rst_n within this many um of the centre
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOLERANCE = 0.01
SLICE_GAP_MAX = 0.2    # header slices stand this far apart at most, for pin access
FLUSH = 0.05              # a macro set down to its pin track still counts as flush

PASSES = []
FAILS = []


def result(ok, item, detail):
    (PASSES if ok else FAILS).append(item)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")


# READERS

def read_lefs(folder, wanted):
    macros = {}
    for path in sorted(Path(folder).glob("*.lef")):
        text = path.read_text()
        if not any(f"MACRO {name}\n" in text for name in wanted):
            continue
        name = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros.setdefault(name, {"size": None, "pins": {}, "class": ""})
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        sections[name] = [s.strip() for s in match.group(1).split(";")] if match else []
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return units, die, sections, rows


def read_def(path):
    units, die, sections, rows = def_sections(path)
    scale = 1.0 / units
    components = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": int(x) * scale,
                                "y": int(y) * scale, "orient": orient}
        elif statement.startswith("-"):
            name, master = statement.split()[1:3]
            components[name] = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    pins = {}
    for statement in sections["PINS"]:
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": int(place.group(1)) * scale if place else None,
                      "y": int(place.group(2)) * scale if place else None,
                      "direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL"}
    soft = []
    for statement in sections["BLOCKAGES"]:
        if "PLACEMENT" in statement and "SOFT" in statement:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                soft.append([int(v) * scale for v in box])
    nets = {}
    for statement in sections["NETS"]:
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", statement, maxsplit=1)[0])
    core = None
    boxes = []
    if rows:
        for x, y, count_x, count_y, step_x, step_y in rows:
            x, y = int(x) * scale, int(y) * scale
            boxes.append((x, y, x + int(count_x) * int(step_x) * scale, y + 0.27))
        core = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
    return {"die": [v * scale for v in die], "core": core, "rows": boxes, "components": components, "pins": pins,
            "soft": soft, "nets": nets}


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# GEOMETRY

def box_of(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def pin_edge_x(component, box):
    # Pins are on the left edge in R0 (N); FN is mirrored about the y axis.
    return box[2] if component["orient"] == "FN" else box[0]


# CHECKS

def check_outline(design):
    die, core = design["die"], design["core"]
    if core is None:
        result(False, "outline", "the layout has no rows")
        return False
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    result(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "outline aspect",
           f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.2f}:1 against {ASPECT:.0f}:1")
    return True


def utilization_of(design, lef):
    core = design["core"]
    area = 0.0
    for component in design["components"].values():
        if "SPACER" in lef[component["master"]]["class"]:
            continue
        width, height = lef[component["master"]]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return area / core_area, core_area


def check_utilization(design, lef, start, stage):
    value, core_area = utilization_of(start, lef)
    result(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at the start",
           f"{100 * value:.1f}% of {core_area:.0f} um2 (cells, taps and macros), target {100 * UTILIZATION:.0f}%"
           f" +- {100 * UTILIZATION_TOLERANCE:.0f}")
    if start is design:
        return
    value, core_area = utilization_of(design, lef)
    # The plan sets no bar once the clock tree and hold buffers are in, so
    # the routed figure is printed without a verdict.
    if stage == "final":
        print(f"NOTE utilization final: {100 * value:.1f}% of {core_area:.0f} um2 (cells, taps and macros, no fill or decap)")
    else:
        result(value <= PLACED_CEILING, "utilization after placement",
               f"{100 * value:.1f}%, ceiling {100 * PLACED_CEILING:.0f}%")


def check_slvt(design, lef):
    count = slvt = 0
    area = slvt_area = 0.0
    for component in design["components"].values():
        view = lef[component["master"]]
        if not view["class"].startswith("CORE") or view["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        size = view["size"][0] * view["size"][1]
        count += 1
        area += size
        if component["master"].endswith("_ASAP7_75t_SL"):
            slvt += 1
            slvt_area += size
    if not count:
        result(False, "SLVT share", "the layout has no standard cells")
        return
    result(slvt <= SLVT_LIMIT * count, "SLVT share",
           f"{slvt} of {count} standard cells ({100 * slvt / count:.1f}%, {100 * slvt_area / area:.1f}% of their area),"
           f" limit {100 * SLVT_LIMIT:.0f}%")


def macro_instances(design, lef):
    macros = {}
    unplaced = []
    for name, component in design["components"].items():
        if component["master"] in (RETRY_MASTER, HEADER_MASTER):
            if component["x"] is None:
                unplaced.append(name)
                continue
            macros[name] = dict(component, box=box_of(component, lef))
    result(not unplaced, "macro placement", "; ".join(f"{n} is unplaced" for n in unplaced[:6]) or f"{len(macros)} macros placed")
    return macros


def check_macros(design, lef, macros):
    core = design["core"]
    centre = (core[0] + core[2]) / 2
    retry = {n: m for n, m in macros.items() if m["master"] == RETRY_MASTER}
    header = {n: m for n, m in macros.items() if m["master"] == HEADER_MASTER}
    result(len(retry) == 8 and len(header) == 8, "macro count", f"{len(retry)} retry lists, {len(header)} header slices")

    faults = []
    for name, macro in macros.items():
        box = macro["box"]
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            faults.append(f"{name} leaves the core")
        for other, second in macros.items():
            if other < name and overlap(box, second["box"]):
                faults.append(f"{name} overlaps {other}")
    result(not faults, "macro legality", "; ".join(faults[:6]) or "inside the core, no overlaps")

    faults = []
    for name, macro in macros.items():
        box = macro["box"]
        west = (box[0] + box[2]) / 2 < centre
        wanted = "FN" if west else "N"
        if macro["orient"] != wanted:
            faults.append(f"{name} is {macro['orient']}, pins face {'away from' if macro['orient'] in ('N', 'FN') else 'off'}"
                          f" the centre (wants {wanted})")
    result(not faults, "macro orientation", "; ".join(faults[:6]) or "every macro has its pins towards the centre")

    faults = []
    for name, macro in retry.items():
        if not 0 <= core[3] - macro["box"][3] < FLUSH:
            faults.append(f"{name} top at {macro['box'][3]:.3f}, core top at {core[3]:.3f}")
        match = re.search(r"u_retry_list_s(\d)c(\d)", name) or re.search(r"g_sub\\?\[(\d)\\?\]\.g_class\\?\[(\d)\\?\]\.u_retry_list", name)
        west = (macro["box"][0] + macro["box"][2]) / 2 < centre
        if not match:
            faults.append(f"{name} has no subchannel and class in its name")
        elif (match.group(1) == "0") != west:
            faults.append(f"{name} lies in the wrong half")
    result(not faults, "retry lists flush north", "; ".join(faults[:6]) or "all flush with the north edge, s0 west, s1 east")

    faults = []
    for sub in ("0", "1"):
        slices = sorted((m for n, m in header.items() if re.search(rf"u_header_store_s{sub}\b|g_sub\\?\[{sub}\\?\]\.u_header_store", n)),
                        key=lambda m: m["box"][1])
        if len(slices) != 4:
            faults.append(f"header store {sub} has {len(slices)} slices")
            continue
        if abs(slices[0]["box"][1] - core[1]) > TOLERANCE:
            faults.append(f"header store {sub} starts {slices[0]['box'][1] - core[1]:.3f} um above the south edge")
        for lower, upper in zip(slices, slices[1:]):
            if abs(lower["box"][0] - upper["box"][0]) > TOLERANCE or not -TOLERANCE <= upper["box"][1] - lower["box"][3] <= SLICE_GAP_MAX:
                faults.append(f"header store {sub} is not one stacked column")
                break
        column = [min(s["box"][0] for s in slices), max(s["box"][2] for s in slices)]
        if sub == "0" and column[1] > centre or sub == "1" and column[0] < centre:
            faults.append(f"header store {sub} lies in the wrong half")
        for name, macro in retry.items():
            if macro["box"][0] < column[1] + MIN_HALO and column[0] - MIN_HALO < macro["box"][2]:
                faults.append(f"{name} stands above header store {sub}")
    result(not faults, "header columns", "; ".join(faults[:6]) or "one column a half, flush with the south edge, no retry list above")

    faults = []
    for name, macro in macros.items():
        box = macro["box"]
        mirror = 2 * centre - (box[0] + box[2]) / 2
        twin = [m for m in macros.values() if m["master"] == macro["master"] and abs((m["box"][0] + m["box"][2]) / 2 - mirror) < 0.1
                and abs(m["box"][1] - box[1]) < TOLERANCE]
        if not twin:
            faults.append(f"{name} has no mirror image")
    result(not faults, "mirror symmetry", "; ".join(faults[:6]) or "the east half mirrors the west half")


def check_keepouts(design, lef, macros, stage):
    legal = stage in ("legal", "final")
    core = design["core"]
    soft = design["soft"]
    faults = []
    for name, macro in macros.items():
        box = macro["box"]
        edge = pin_edge_x(macro, box)
        toward = 1 if edge == box[2] else -1
        # free space in front of the pin edge, up to the next macro or the core edge
        limit = core[2] if toward > 0 else core[0]
        for other, second in macros.items():
            if other == name or second["box"][1] >= box[3] - TOLERANCE or second["box"][3] <= box[1] + TOLERANCE:
                continue
            near = second["box"][0] if toward > 0 else second["box"][2]
            if (near - edge) * toward >= -TOLERANCE:
                limit = min(limit, near) if toward > 0 else max(limit, near)
        channel = (limit - edge) * toward
        if channel < MIN_CHANNEL - TOLERANCE:
            faults.append(f"{name} has a {channel:.2f} um pin channel")
        # The blockage may leave the row-end taps beside the halo free.
        near_end = edge + toward * (MIN_HALO + TAP_ROOM)
        far_end = edge + toward * (MIN_CHANNEL - MIN_HALO)
        lo, hi = min(near_end, far_end), max(near_end, far_end)
        covered = any(b[0] <= lo + TOLERANCE and b[2] >= hi - TOLERANCE and b[1] <= box[1] + TOLERANCE
                      and b[3] >= box[3] - TOLERANCE for b in soft)
        if not covered:
            faults.append(f"{name} has no soft blockage over its pin channel")
    result(not faults, "pin channels", "; ".join(faults[:6]) or f"at least {MIN_CHANNEL:.0f} um, each under a soft blockage")

    faults = []
    for macro_name, macro in macros.items():
        grown = [macro["box"][0] - MIN_HALO, macro["box"][1] - MIN_HALO, macro["box"][2] + MIN_HALO, macro["box"][3] + MIN_HALO]
        for row in design["rows"]:
            if overlap(row, grown):
                faults.append(f"a row at y {row[1]:.2f} comes within {MIN_HALO} um of {macro_name}")
                break
        if not legal:
            continue
        for name, component in design["components"].items():
            if component["x"] is None or component["master"] in (RETRY_MASTER, HEADER_MASTER):
                continue
            if overlap(box_of(component, lef), grown):
                faults.append(f"{name} within {MIN_HALO} um of {macro_name}")
    result(not faults, "macro halos", "; ".join(faults[:4]) or f"no row{' or cell' if legal else ''} within {MIN_HALO} um of a macro")

    # Global placement leaves some overlap, so channel contents are judged
    # once the cells are legalized.
    if not legal:
        return
    channel_cells = []
    for name, component in design["components"].items():
        if component["x"] is None or re.match(r"(BUF|INV|HB|TAP|fakeram)", component["master"]):
            continue
        if lef[component["master"]]["class"] == "CORE SPACER":
            continue
        box = box_of(component, lef)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if any(b[0] < x < b[2] and b[1] < y < b[3] for b in soft):
            channel_cells.append(name)
    result(not channel_cells, "channel contents",
           f"{len(channel_cells)} cells other than buffers and taps in the pin channels {channel_cells[:4] if channel_cells else ''}")


def check_pins(design, orders, top_layer):
    die = design["die"]
    pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    centre = (die[0] + die[2]) / 2
    edges = {}
    faults = []
    for name, pin in pins.items():
        if pin["x"] is None:
            faults.append(f"{name} is unplaced")
            continue
        if abs(pin["y"] - die[3]) < 0.1:
            edges[name] = "north"
        elif abs(pin["y"] - die[1]) < 0.1:
            edges[name] = "south"
        elif abs(pin["x"] - die[0]) < 0.1:
            edges[name] = "west"
        elif abs(pin["x"] - die[2]) < 0.1:
            edges[name] = "east"
        else:
            faults.append(f"{name} is off the die edge")
    listed = {name: edge for edge, names in orders.items() for name in names}
    for name in pins:
        if name not in listed:
            faults.append(f"{name} is in no pin order")
        elif name in edges and edges[name] != listed[name]:
            faults.append(f"{name} is on the {edges[name]} edge, its order puts it {listed[name]}")
    for name in listed:
        if name not in pins:
            faults.append(f"{name} of the pin orders is no port")
    for name in pins:
        prefix = name.split("[")[0]
        if prefix.startswith("seq0_") and name in edges and pins[name]["x"] > centre:
            faults.append(f"{name} is not under subchannel 0")
        if prefix.startswith("seq1_") and name in edges and pins[name]["x"] < centre:
            faults.append(f"{name} is not under subchannel 1")
        if prefix.startswith("mesh_") and name in edges and abs(pins[name]["x"] - centre) > MESH_SPAN * (die[2] - die[0]):
            faults.append(f"{name} is not at the middle of the north edge")
        if prefix in ("ck_mc", "mc_rst_n") and name in edges and abs(pins[name]["x"] - centre) > CLOCK_SPAN:
            faults.append(f"{name} is {pins[name]['x'] - centre:.1f} um from the centre")
    result(not faults, "pin sides", "; ".join(faults[:6]) or f"{len(pins)} pins on the edges of their interfaces")

    faults = []
    for edge, names in orders.items():
        if edge == "west":
            places = [-pins[n]["y"] for n in names if n in pins]
        else:
            places = [pins[n]["x"] for n in names if n in pins]
        if any(b <= a for a, b in zip(places, places[1:])):
            faults.append(f"{edge} pins are out of order")
    result(not faults, "pin order", "; ".join(faults) or "every edge follows its order file")

    top = LAYERS.index(top_layer)
    faults = [f"{n} on {p['layer']}" for n, p in pins.items() if p["layer"] not in LAYERS[:top + 1]]
    result(not faults, "pin layers", "; ".join(faults[:6]) or f"all pins on M1 to {top_layer}")


def check_layers(settings, top_layer):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    ok = low in LAYERS and high == top_layer and LAYERS.index(low) <= LAYERS.index(high)
    result(ok, "routing layers", f"signals on {low} to {high}, limit top layer {top_layer}")


def check_chains(design, lef, stitched_required):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
    flops = [n for n, c in components.items() if re.match(r"SDF[HL]x", c["master"])]
    if not any((flop, "SI") in net_of for flop in flops):
        if stitched_required:
            result(False, "chain count", "no scan flop has its scan input connected")
        else:
            print("SKIP scan chains: not stitched at this stage")
        return

    def direction(owner, pin):
        if owner == "PIN":
            return "INPUT" if design["pins"].get(pin, {}).get("direction") == "OUTPUT" else "OUTPUT"
        return lef[components[owner]["master"]]["pins"].get(pin, "INPUT")

    drivers = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if direction(owner, pin) == "OUTPUT":
                drivers[net] = (owner, pin)
                break
    roots_of_nets = {}

    def net_root(net):
        trail = []
        root = None
        for _ in range(64):
            if net is None or net not in drivers:
                break
            if net in roots_of_nets:
                root = roots_of_nets[net]
                break
            trail.append(net)
            owner, pin = drivers[net]
            if owner == "PIN":
                root = pin
                break
            master = components[owner]["master"]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                net = net_of.get((owner, "A"))
            elif master.startswith("ICG"):
                net = net_of.get((owner, "CLK"))
            else:
                root = f"cell {owner}"
                break
        for visited in trail:
            roots_of_nets[visited] = root
        return root

    def clock_root(owner):
        return net_root(net_of.get((owner, "CLK")))

    def next_scan(net, seen):
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("port", pin, None))
                continue
            if direction(owner, pin) != "INPUT":
                continue
            master = components[owner]["master"]
            if pin == "SI":
                found.append(("flop", owner, None))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", owner, net_of.get((owner, "Q"))))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and owner not in seen:
                seen.add(owner)
                found += next_scan(net_of.get((owner, "Y")), seen)
        return found

    chains = []
    faults = []
    chained = {}
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            faults.append(f"no port {port}")
            continue
        net = next((n for n, conns in nets.items() if ("PIN", port) in conns), None)
        order = []
        latches = []
        ended = None
        for _ in range(CHAIN_LIMIT * 4):
            steps = [s for s in next_scan(net, set()) if s[0] != "port" or s[1].startswith("scan_out")]
            scan_steps = [s for s in steps if s[0] in ("flop", "latch") or s[1] == f"scan_out[{index}]"]
            if len(scan_steps) != 1:
                faults.append(f"chain {index} forks or stops after {len(order)} flops")
                break
            kind, owner, latch_net = scan_steps[0]
            if kind == "port":
                ended = owner
                break
            if kind == "latch":
                latches.append((len(order), owner))
                net = latch_net
                continue
            order.append(owner)
            chained[owner] = chained.get(owner, 0) + 1
            net = net_of.get((owner, "QN"))
        if ended is None:
            if not faults or not faults[-1].startswith(f"chain {index}"):
                faults.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append((index, order, latches))
    lengths = [len(order) for _, order, _ in chains]
    result(not faults and len(chains) == CHAIN_COUNT, "chain count", "; ".join(faults[:4]) or f"{len(chains)} chains, each from scan_in to scan_out")
    if not lengths:
        return
    result(max(lengths) <= CHAIN_LIMIT and max(lengths) - min(lengths) <= 2, "chain lengths",
           f"{min(lengths)} to {max(lengths)} flops, limit {CHAIN_LIMIT}")
    missing = [f for f in flops if chained.get(f, 0) != 1]
    result(not missing, "chain coverage", f"{len(flops) - len(missing)} of {len(flops)} scan flops on exactly one chain")

    roots = {f: clock_root(f) for f in flops}
    faults = []
    latch_count = 0
    for index, order, latches in chains:
        at = {position for position, _ in latches}
        latch_count += len(latches)
        for position in range(1, len(order)):
            crosses = roots[order[position - 1]] != roots[order[position]]
            if crosses and position not in at:
                faults.append(f"chain {index} crosses from {roots[order[position - 1]]} to {roots[order[position]]} without a lockup latch")
        for position, latch in latches:
            if position == 0 or position >= len(order):
                faults.append(f"chain {index} has a lockup latch at its end")
            elif clock_root(latch) != roots[order[position - 1]]:
                faults.append(f"lockup latch {latch} is not clocked by its launching flop's clock")
    result(not faults, "lockup latches", "; ".join(faults[:4]) or f"{latch_count} lockup latches, one at each crossing of clocks")

    def source(net):
        for _ in range(16):
            if net not in drivers:
                return None
            owner, pin = drivers[net]
            if owner == "PIN" or not re.match(r"(BUF|HB|INV|CKINV)", components[owner]["master"]):
                return owner if owner != "PIN" else ("PIN", pin)
            net = net_of.get((owner, "A"))
        return None

    def sinks(net, depth=0):
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN" or direction(owner, pin) != "INPUT":
                continue
            if re.match(r"(BUF|HB|INV|CKINV)", components[owner]["master"]) and depth < 16:
                found += sinks(net_of.get((owner, "Y")), depth + 1)
            elif pin != "SI":
                found.append(owner)
        return found

    faults = []
    for index, order, _ in chains:
        if not order:
            continue
        last = order[-1]
        origin = source(net_of.get((last, "D")))
        foreign = origin == ("PIN", "mc_rst_n") or (isinstance(origin, str) and origin in roots and roots[origin] != roots[last])
        loads = sinks(net_of.get((last, "QN")))
        # A synchronizer with a reset of its own has gates at both ends of
        # its first stage, which is then known by the register's name.
        named = "sync_stage1$" in last
        if named or (foreign and len(loads) == 1 and loads[0] in roots and roots[loads[0]] == roots[last]):
            faults.append(f"chain {index} ends on synchronizer first stage {last}")
    # On the chain, a named first stage must feed its own second stage and
    # nothing else, so neither a lockup latch nor another flop follows it.
    for index, order, latches in chains:
        at = {position for position, _ in latches}
        for position, flop in enumerate(order[:-1]):
            if "sync_stage1$" not in flop:
                continue
            second = flop.split("sync_stage1$")[0] + "sync_stage2$"
            if position + 1 in at or not order[position + 1].startswith(second):
                faults.append(f"chain {index} follows first stage {flop} with {order[position + 1]}"
                              + (" through a lockup latch" if position + 1 in at else ""))
    result(not faults, "chain ends", "; ".join(faults)
           or "no chain ends on a synchronizer's first stage, and each named first stage feeds its second stage")


def load(item, reader, path):
    try:
        return reader(path)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        result(False, item, f"cannot read {path}: {error}")
        return None


def read_orders(folder):
    orders = {}
    for edge, name in (("north", "mesh_north.txt"), ("south", "sequencer_south.txt"), ("west", "ahb_test_west.txt")):
        orders[edge] = [line.strip() for line in Path(folder, name).read_text().splitlines() if line.strip()]
        if not orders[edge]:
            raise ValueError(f"{name} is empty")
    return orders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--pins", required=True, help="folder of the pin order files")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--stage", choices=["floorplan", "placed", "legal", "final"], default="placed",
                        help="floorplan, global placement, legalized placement or the routed layout")
    parser.add_argument("--start-def", help="the floorplan, for the utilization at the start")
    args = parser.parse_args()

    limits = load("limits", lambda path: tomllib.loads(Path(path).read_text()), args.limits)
    top_layer = limits.get("routing", {}).get("top_layer") if limits else None
    if limits and top_layer not in LAYERS:
        result(False, "limits", f"no routing top layer of M1 to M9 in {args.limits}")
    design = load("layout", read_def, args.layout)
    if design is None:
        print(f"check_floorplan: {len(PASSES)} passed, {len(FAILS)} failed")
        sys.exit(1)

    # Any input that is missing fails its checks here, never skips them.
    start = None
    if args.stage == "floorplan":
        start = design
    elif args.start_def:
        start = load("utilization at the start", read_def, args.start_def)
    else:
        result(False, "utilization at the start", "no floorplan given (--start-def)")
    orders = load("pin order", read_orders, args.pins)
    settings = load("routing layers", read_make_settings, args.config)

    masters = {c["master"] for c in design["components"].values()}
    if start is not None:
        masters |= {c["master"] for c in start["components"].values()}
    lef = read_lefs(args.lef_dir, masters)
    unknown = sorted(m for m in masters if m not in lef or lef[m]["size"] is None)
    result(not unknown, "views", "no LEF for " + ", ".join(unknown[:6]) if unknown else f"a LEF view for each of {len(masters)} masters")
    if not unknown:
        if check_outline(design):
            if start is not None:
                check_utilization(design, lef, start, args.stage)
            macros = macro_instances(design, lef)
            check_macros(design, lef, macros)
            check_keepouts(design, lef, macros, args.stage)
        else:
            result(False, "macros and keep-outs", "not judged without rows")
        check_slvt(design, lef)
        if orders is None or top_layer not in LAYERS:
            result(False, "pin sides", "not judged without the pin orders and the top layer")
        else:
            check_pins(design, orders, top_layer)
        check_chains(design, lef, args.stage != "floorplan")
    if settings is not None and top_layer in LAYERS:
        check_layers(settings, top_layer)
    elif settings is not None:
        result(False, "routing layers", "not judged without the top layer")

    print(f"check_floorplan: {len(PASSES)} passed, {len(FAILS)} failed")
    sys.exit(1 if FAILS else 0)


if __name__ == "__main__":
    main()
