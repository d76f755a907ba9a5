#!/usr/bin/env python3
"""Clock skew, insertion delay and clock-pin slew of a final layout, at every corner and mode."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

# TARGETS
# Registers on port paths must sit within the smaller of 5% of the period and
# 30 ps of their clock's mean arrival. The statement reads either way, so the
# tighter reading is taken.
PORT_SKEW_SHARE = 0.05
PORT_SKEW_PS = 30.0
# Slew at every pin of the clock network, at the typical corner only.
CLOCK_SLEW_TYPICAL_PS = 60.0

CORNERS = {
    "slow": "SS",
    "fast": "FF",
    "typical": "TT",
}
MODES = ["func", "shift", "mbist"]
CELL_LIBS = ["AO_{vt}_{c}_nldm_211120.lib.gz", "INVBUF_{vt}_{c}_nldm_220122.lib.gz",
             "OA_{vt}_{c}_nldm_211120.lib.gz", "SEQ_{vt}_{c}_nldm_220123.lib",
             "SIMPLE_{vt}_{c}_nldm_211120.lib.gz"]
MACROS = ["fakeram7_256x32", "fakeram7_64x28"]
LINE = re.compile(r"^CLOCK (\S+) period (\S+) sinks (\d+) latency_min (\S+) latency_mean (\S+) latency_max (\S+) "
                  r"skew (\S+) port_registers (\d+) port_deviation (\S+) slew_max (\S+) slew_pin (\S*)$")


def liberty(platform, corner):
    folder = platform / "lib" / "NLDM"
    files = [folder / ("asap7sc7p5t_" + name.format(vt=vt, c=CORNERS[corner]))
             for vt in ("LVT", "SLVT") for name in CELL_LIBS]
    return files + [folder / f"{macro}.lib" for macro in MACROS]


def measure(args, corner, mode):
    platform = pathlib.Path(args.platform)
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef",
            platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
            platform / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef"]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in MACROS]
    spef = ""
    if args.spef_dir:
        # Sign-off names its files by the kit's corner (SS.spef), the flow by its own.
        names = [pathlib.Path(args.spef_dir) / f"{name}.spef" for name in (CORNERS[corner], corner)]
        spef = str(next((name for name in names if name.exists()), names[0]))
    elif args.spef:
        spef = args.spef
    env = dict(os.environ,
               CLOCK_LEFS=" ".join(map(str, lefs)),
               CLOCK_LIBS=" ".join(map(str, liberty(platform, corner))),
               CLOCK_DEF=args.def_file,
               CLOCK_SDC=str(pathlib.Path(args.constraints) / f"{mode}.sdc"),
               CLOCK_MODE=mode,
               CLOCK_SPEF=spef,
               CLOCK_SET_RC=str(platform / "setRC.tcl"))
    log = pathlib.Path(args.out) / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run([args.timer, "-no_init", "-threads", "1", "-exit",
                                 str(pathlib.Path(__file__).with_name("clock_measure.tcl"))],
                                env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    return result.returncode, log.read_text().splitlines()


def judge(corner, mode, returncode, lines):
    rows, faults = [], []
    if returncode != 0 or "DONE" not in lines:
        faults.append(f"{mode} {corner}: the timer stopped (exit {returncode})")
    if spef := [line for line in lines if line.startswith("PARASITICS")]:
        parasitics = spef[0].split()[1]
    else:
        parasitics = "none"
        faults.append(f"{mode} {corner}: no parasitics read")
    for line in lines:
        if line.startswith(("UNTIMED", "NOSINKS")):
            faults.append(f"{mode} {corner}: {line}")
        match = LINE.match(line)
        if not match:
            continue
        clock = match.group(1)
        period, latency_min, latency_mean, latency_max, skew, deviation, slew = (
            float(match.group(index)) for index in (2, 4, 5, 6, 7, 9, 10))
        limit = min(PORT_SKEW_SHARE * period, PORT_SKEW_PS)
        rows.append((mode, corner, clock, int(match.group(3)), latency_min, latency_mean, latency_max,
                     skew, int(match.group(8)), deviation, limit, slew, parasitics))
        if deviation > limit:
            faults.append(f"{mode} {corner} {clock}: port registers {deviation:.1f} ps from the mean arrival, "
                          f"limit {limit:.1f} ps")
        if corner == "typical" and slew > CLOCK_SLEW_TYPICAL_PS:
            faults.append(f"{mode} {corner} {clock}: clock slew {slew:.1f} ps at {match.group(11)}, "
                          f"limit {CLOCK_SLEW_TYPICAL_PS:.0f} ps")
    clocks = {row[2] for row in rows}
    if not {"ck_mc", "hclk"} <= clocks:
        faults.append(f"{mode} {corner}: clocks measured {sorted(clocks)}, expected ck_mc and hclk")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", help="one SPEF for every corner")
    parser.add_argument("--spef-dir", help="a folder with CORNER.spef for each corner")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from placement")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    args = parser.parse_args()
    if not (args.spef or args.spef_dir or args.estimate):
        parser.error("give --spef, --spef-dir or --estimate")
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)

    runs = [(corner, mode) for mode in args.modes for corner in args.corners]
    rows, faults = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(measure, args, corner, mode): (corner, mode) for corner, mode in runs}
        results = {}
        for future in concurrent.futures.as_completed(futures):
            corner, mode = futures[future]
            try:
                results[(corner, mode)] = future.result()
            except subprocess.TimeoutExpired:
                results[(corner, mode)] = (-1, [])
    for corner, mode in runs:
        found, missed = judge(corner, mode, *results[(corner, mode)])
        rows += found
        faults += missed

    header = ("mode", "corner", "clock", "sinks", "lat_min_ps", "lat_mean_ps", "lat_max_ps", "skew_ps",
              "port_regs", "port_dev_ps", "port_limit_ps", "slew_max_ps", "parasitics")
    table = [header] + [(row[0], row[1], row[2], str(row[3]), *(f"{value:.1f}" for value in row[4:8]),
                         str(row[8]), f"{row[9]:.1f}", f"{row[10]:.1f}", f"{row[11]:.1f}", row[12])
                        for row in rows]
    widths = [max(len(line[index]) for line in table) for index in range(len(header))]
    report = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)) for line in table]
    report += [f"FAIL {fault}" for fault in faults] or [f"PASS {len(rows)} clocks over {len(runs)} corners and modes"]
    text = "\n".join(report) + "\n"
    (pathlib.Path(args.out) / "clock_report.txt").write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
