#!/usr/bin/env python3
"""Worst slack of each path class of a final layout at one speed grade: setup at SS, hold at FF."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

from clock_report import MACROS, liberty

CLASSES = ["admission", "pickers", "grant", "macro_reads", "mesh_inputs", "mesh_outputs", "sequencer_inputs",
           "sequencer_outputs", "hclk_to_ck_mc", "ck_mc_to_hclk", "gate_enables", "bist_start", "ck_mc"]


def run(args, corner):
    platform = pathlib.Path(args.platform)
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef",
            platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
            platform / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef"]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in MACROS]
    env = dict(os.environ,
               CLASS_LEFS=" ".join(map(str, lefs)),
               CLASS_LIBS=" ".join(map(str, liberty(platform, corner))),
               CLASS_DEF=args.def_file,
               CLASS_SDC=str(pathlib.Path(args.constraints) / f"{args.mode}.sdc"),
               CLASS_MODE=args.mode,
               CLASS_SPEF=args.spef,
               SPEED_GRADE=args.grade)
    log = pathlib.Path(args.out) / f"{args.mode}_{args.grade}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run([args.timer, "-no_init", "-threads", "1", "-exit",
                                 str(pathlib.Path(__file__).with_name("path_classes.tcl"))],
                                env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    lines = log.read_text().splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        sys.exit(f"{log}: the timer stopped (exit {result.returncode})")
    return {tuple(line.split()[1:3]): line.split()[3:] for line in lines if line.startswith("CLASS ")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--grade", default="8000", choices=["6800", "8000"])
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        slow, fast = pool.map(lambda corner: run(args, corner), ["slow", "fast"])
    print(f"{args.mode} mode, DDR5-{args.grade} grade: setup at SS, hold at FF (ps)")
    print("slvt: SLVT share of the driving cells on the 100 worst paths of the class")
    print(f"{'class':20s} {'setup':>8s} {'failing':>8s} {'slvt':>6s}  {'worst setup endpoint':50s}"
          f"{'hold':>8s} {'failing':>8s} {'slvt':>6s}  worst hold endpoint")
    for name in CLASSES:
        setup = slow.get((name, "setup"))
        hold = fast.get((name, "hold"))
        if setup is None or hold is None:
            sys.exit(f"class {name}: no result")
        cells = []
        for result, width in ((setup, 50), (hold, 0)):
            if result[0] == "none":
                cells.append(f"{'none':>8s} {'':>8s} {'':>6s}  {'':{width}s}")
            else:
                cells.append(f"{float(result[0]):8.1f} {result[4]:>8s} {result[8]:>5s}%  {result[6]:{width}s}")
        print(f"{name:20s} {cells[0]}{cells[1]}".rstrip())


if __name__ == "__main__":
    main()
