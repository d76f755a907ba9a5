#!/usr/bin/env python3
"""Power and static drop of one sign-off run, by group, unit, bank and macro.

Reads only what the sign-off wrote in its run folder: report.json (its figures),
power/instances.tsv (internal, switching and leakage power of each instance on the
workload window at TT), activity/activity.tcl (the toggle density of each pin that the
power was computed with), power/macro*.lib (the macros' Liberty models as the run read
them) and ir/VDD.voltage.csv and ir/VSS.voltage.csv (the voltage at each instance's
supply pin). The specification's macro power, which the sign-off adds to each macro
instance for power and IR, comes from the locked limits named by --limits.

A register counts as clocked in every cycle when its clock pin toggles at the density
of the clock port that feeds its domain; otherwise it is behind a clock gate. The
macros' clock-pin power is the clock pin's energy in their Liberty model times that
pin's density. Every line it cannot read stops it with an error.

Usage: power_report.py --run RUN_FOLDER --limits LIMITS_TOML [--supply 0.7] [--banks N]
"""
import argparse
import collections
import csv
import json
import re
import sys
import tomllib

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_PORTS = ("ck_mc", "hclk")


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    """Toggle density of each clock pin (CLK of cells, clk of macros) and of the ports."""
    density = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}: line not understood: {line[:120]}")
            name = match.group(1).replace("\\", "")
            if name.endswith(".CLK") or name.endswith(".clk") or name in CLOCK_PORTS:
                density[name] = float(match.group(2))
    for port in CLOCK_PORTS:
        if port not in density:
            fail(f"{path}: no activity for clock port {port}")
    return density


def read_macro_clock_energy(paths):
    """Energy in pJ per transition of the clock pin of each macro cell."""
    energy = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        clk = re.search(r'pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}', text, re.S)
        if not cell or not clk:
            fail(f"{path}: macro cell or clock pin not found")
        rise = re.search(r'rise_power\([^)]*\)\s*\{[^}]*?values\s*\("([^"]+)"\)', clk.group(1))
        fall = re.search(r'fall_power\([^)]*\)\s*\{[^}]*?values\s*\("([^"]+)"\)', clk.group(1))
        if not rise or not fall:
            fail(f"{path}: clock pin energy not found")
        values = [float(v) for v in rise.group(1).split(",") + fall.group(1).split(",")]
        if max(values) != min(values):
            fail(f"{path}: clock pin energy depends on slew ({values}); the report assumes one value")
        energy[cell.group(1)] = values[0]
    return energy


def cell_class(instance, cell):
    if cell.startswith("fakeram7_"):
        return "macro"
    if cell.startswith(("DECAP", "FILLER", "TAPCELL", "TIE")):
        return "fill"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")):
        return "register"
    if instance.startswith(("clkbuf_", "sram_clkbuf_", "clkload")):
        return "clock tree"
    return "logic"


def threshold(cell):
    for suffix, name in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return "macro" if cell.startswith("fakeram7_") else "other"


def unit_of(instance):
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "(top level and flow cells)"


def bank_of(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name


def read_drop(path, rail, supply):
    drops = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or "Voltage" not in reader.fieldnames:
            fail(f"{path}: no Voltage column")
        for row in reader:
            try:
                volts = float(row["Voltage"])
            except ValueError:
                fail(f"{path}: voltage not a number: {row}")
            drop = (supply - volts) if rail == "VDD" else volts
            name = row["Instance"]
            drops[name] = max(drops.get(name, 0.0), drop)
    if not drops:
        fail(f"{path}: no rows")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run folder, e.g. build/signoff/pothole_mcs_8000")
    parser.add_argument("--limits", required=True, help="the locked limits of that configuration")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD at TT in volts")
    parser.add_argument("--banks", type=int, default=25, help="ungated register banks to list")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw", "ir_drop_mv"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    limits = tomllib.load(open(args.limits, "rb"))
    specified = limits.get("power", {}).get("macro_mw")
    if not specified:
        fail(f"{args.limits}: no power.macro_mw table")

    density = read_activity(f"{args.run}/activity/activity.tcl")
    import glob
    libs = sorted(glob.glob(f"{args.run}/power/macro*.lib"))
    if not libs:
        fail("no macro Liberty models in power/")
    clock_energy = read_macro_clock_energy(libs)
    port_density = {port: density[port] for port in CLOCK_PORTS}

    rows = []
    with open(f"{args.run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"instances.tsv header not understood: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"instances.tsv line not understood: {line[:120]}")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                fail(f"instances.tsv line not understood: {line[:120]}")
            rows.append((fields[0], fields[1], *values))

    mw = 1e3
    groups = collections.OrderedDict()
    def add(group, watts):
        groups[group] = groups.get(group, 0.0) + watts * mw
    units = collections.defaultdict(lambda: collections.Counter())
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0])
    leakage_vt = collections.Counter()
    macros = []
    register_counts = collections.Counter()
    gate_counts = collections.Counter()

    for instance, cell, internal, switching, leakage, total in rows:
        kind = cell_class(instance, cell)
        leakage_vt[threshold(cell)] += leakage * mw
        if kind == "fill":
            if total != 0.0:
                add("fill and tap cells", total)
            continue
        if kind == "macro":
            base = cell.replace("_ASAP7_75t_L", "")
            if base not in clock_energy or base not in specified:
                fail(f"macro {instance} of cell {cell} has no clock energy or specified power")
            pin = f"{instance}.clk"
            if pin not in density:
                fail(f"no activity for {pin}")
            clock_w = clock_energy[base] * 1e-12 * density[pin]
            add("macros: the specification's figure", specified[base] / mw)
            add("macros: clock pin", clock_w)
            add("macros: other pins", internal + switching - clock_w)
            add("macros: leakage", leakage)
            macros.append([instance, base, specified[base], clock_w * mw, (internal + switching - clock_w) * mw,
                           leakage * mw, density[pin] / port_density["ck_mc"]])
            continue
        unit = unit_of(instance)
        if kind == "register":
            pin = f"{instance}.CLK"
            if pin not in density:
                fail(f"no activity for {pin}")
            every = any(abs(density[pin] - d) <= 1e-6 * d for d in port_density.values())
            state = "clocked every cycle" if every else "behind a gate"
            add(f"registers {state}", total)
            register_counts[state] += 1
            units[unit][f"registers {state} (mW)"] += total * mw
            units[unit][f"registers {state}"] += 1
            if every:
                bank = banks[bank_of(instance)]
                bank[0] += 1
                bank[1] += total * mw
                bank[2] += internal * mw
        elif kind == "clock gate":
            add("clock gates", total)
            gate_counts[unit] += 1
            units[unit]["clock gates (mW)"] += total * mw
            units[unit]["clock gates"] += 1
        elif kind == "clock tree":
            add("clock tree buffers", total)
        else:
            add("other logic", total)

    total_mw = sum(groups.values())
    signed = figures["power_mw"]
    if abs(total_mw - signed) > 0.005 * signed:
        fail(f"instances add up to {total_mw:.3f} mW, the sign-off's figure is {signed:.3f} mW")

    print(f"POWER OF RUN {report.get('name', '?')} (sign-off figures: power_mw {signed:.2f}, "
          f"macro_power_mw {figures['macro_power_mw']:.2f}, outside the macros {signed - figures['macro_power_mw']:.2f}, "
          f"leakage_power_mw {figures['leakage_power_mw']:.3f}, clock_power_mw {figures['clock_power_mw']:.2f})")
    print(f"ck_mc toggle density {port_density['ck_mc']:.4g}/s, hclk {port_density['hclk']:.4g}/s")
    print()
    print(f"{'group':44s} {'mW':>9s}")
    for group, value in groups.items():
        print(f"{group:44s} {value:9.3f}")
    print(f"{'sum of instances':44s} {total_mw:9.3f}")
    outside = sum(v for g, v in groups.items() if not g.startswith("macros"))
    print(f"{'outside the macros':44s} {outside:9.3f}")
    print()
    print(f"registers: {register_counts['clocked every cycle']} clocked every cycle, "
          f"{register_counts['behind a gate']} behind a gate; clock gates: {sum(gate_counts.values())}")
    print()
    print("LEAKAGE BY THRESHOLD VOLTAGE")
    for vt in ("RVT", "LVT", "SLVT", "macro", "other"):
        if leakage_vt[vt]:
            print(f"{vt:44s} {leakage_vt[vt]:9.3f}")
    print()
    print("REGISTERS AND CLOCK GATES BY UNIT (mW, count)")
    print(f"{'unit':28s} {'every cycle':>12s} {'n':>6s} {'gated':>9s} {'n':>6s} {'gates':>8s} {'n':>4s}")
    for unit in sorted(units, key=lambda u: -units[u]["registers clocked every cycle (mW)"]):
        u = units[unit]
        print(f"{unit:28s} {u['registers clocked every cycle (mW)']:12.3f} {u['registers clocked every cycle']:6d} "
              f"{u['registers behind a gate (mW)']:9.3f} {u['registers behind a gate']:6d} "
              f"{u['clock gates (mW)']:8.3f} {u['clock gates']:4d}")
    print()
    print(f"REGISTER BANKS CLOCKED IN EVERY CYCLE, THE {args.banks} LARGEST (mW)")
    print(f"{'bank':58s} {'flops':>6s} {'total':>8s} {'internal':>9s}")
    for name, (count, total, internal) in sorted(banks.items(), key=lambda b: -b[1][1])[:args.banks]:
        print(f"{name:58s} {count:6d} {total:8.3f} {internal:9.3f}")
    print()

    drops = {rail: read_drop(f"{args.run}/ir/{rail}.voltage.csv", rail, args.supply) for rail in ("VDD", "VSS")}
    print("MACROS (mW; drop in mV)")
    print(f"{'macro':40s} {'spec':>6s} {'clock':>7s} {'pins':>7s} {'leak':>6s} {'clk/ck':>6s} {'VDD':>6s} {'VSS':>6s}")
    for instance, base, spec, clock, pins, leak, share in macros:
        vdd = drops["VDD"].get(instance)
        vss = drops["VSS"].get(instance)
        if vdd is None or vss is None:
            fail(f"no voltage for macro {instance}")
        print(f"{instance:40s} {spec:6.2f} {clock:7.3f} {pins:7.3f} {leak:6.3f} {share:6.3f} {vdd*1e3:6.1f} {vss*1e3:6.1f}")
    print()
    print("WORST DROP (mV)")
    macro_names = {m[0] for m in macros}
    for rail in ("VDD", "VSS"):
        worst = max(drops[rail].items(), key=lambda item: item[1])
        cells = {k: v for k, v in drops[rail].items() if k not in macro_names}
        cell = max(cells.items(), key=lambda item: item[1])
        print(f"{rail}: worst {worst[1]*1e3:.1f} at {worst[0]}; worst standard cell {cell[1]*1e3:.1f} at {cell[0]}")
    print(f"sign-off ir_drop_mv {figures['ir_drop_mv']:.1f}")


if __name__ == "__main__":
    main()
