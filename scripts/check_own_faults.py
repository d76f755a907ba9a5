#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_floorplan.py"
MUTATOR = ROOT / "tests" / "cases" / "layout_faults.py"

# CASES
# Each case spoils one input of the layout check and names the item that
# must fail. The same item must pass on the unspoiled input ("clean"), which
# is the case's own layout unless another is given.
CASES = [
    {"name": "outline-aspect", "base": "floorplan", "fault": "outline-aspect", "item": "outline aspect"},
    {"name": "outline-rows", "base": "floorplan", "fault": "outline-rows", "item": "outline", "clean_item": "outline aspect"},
    {"name": "views", "base": "floorplan", "fault": "views", "item": "views"},
    {"name": "utilization-start", "base": "floorplan", "fault": "grow", "item": "utilization at the start"},
    {"name": "utilization-placed", "base": "placed", "fault": "grow", "item": "utilization after placement"},
    {"name": "start-missing", "base": "placed", "start": "missing", "item": "utilization at the start"},
    {"name": "macro-count", "base": "floorplan", "fault": "macro-count", "item": "macro count"},
    {"name": "macro-unplaced", "base": "floorplan", "fault": "macro-unplaced", "item": "macro placement"},
    {"name": "macro-legality", "base": "floorplan", "fault": "macro-legality", "item": "macro legality"},
    {"name": "macro-orientation", "base": "floorplan", "sed": "tests/cases/floorplan_fault.sed", "item": "macro orientation"},
    {"name": "retry-flush", "base": "floorplan", "fault": "retry-flush", "item": "retry lists flush north"},
    {"name": "header-column", "base": "floorplan", "fault": "header-column", "item": "header columns"},
    {"name": "mirror", "base": "floorplan", "fault": "mirror", "item": "mirror symmetry"},
    {"name": "pin-channels", "base": "floorplan", "fault": "pin-channels", "item": "pin channels"},
    {"name": "halo-row", "base": "floorplan", "fault": "halo-row", "item": "macro halos"},
    {"name": "channel-contents", "base": "legal", "fault": "channel-contents", "item": "channel contents"},
    {"name": "pin-side", "base": "floorplan", "fault": "pin-side", "item": "pin sides"},
    {"name": "pin-order", "base": "floorplan", "fault": "pin-order", "item": "pin order"},
    {"name": "pin-orders-missing", "base": "floorplan", "pins": "missing", "item": "pin order"},
    {"name": "pin-layer", "base": "floorplan", "fault": "pin-layer", "item": "pin layers"},
    {"name": "routing-layers", "base": "floorplan", "config_fault": "routing-layers", "item": "routing layers"},
    {"name": "chains-unstitched", "base": "floorplan", "stage": "placed", "item": "chain count", "clean": "placed"},
    {"name": "chain-cut", "base": "placed", "fault": "chain-cut", "item": "chain count"},
    {"name": "chain-imbalance", "base": "placed", "fault": "chain-imbalance", "item": "chain lengths"},
    {"name": "chain-long", "base": "placed", "fault": "chain-long", "item": "chain lengths"},
    {"name": "chain-coverage", "base": "placed", "fault": "chain-coverage", "item": "chain coverage"},
    {"name": "lockup-missing", "base": "placed", "fault": "lockup-missing", "item": "lockup latches"},
    {"name": "chain-end-sync", "base": "placed", "fault": "chain-end-sync", "item": "chain ends"},
    {"name": "slvt-share", "base": "placed", "fault": "slvt-share", "item": "SLVT share"},
]
STAGES = {"floorplan": "floorplan", "placed": "placed", "legal": "legal"}

PASSES = []
FAILS = []


def result(ok, name, detail):
    (PASSES if ok else FAILS).append(name)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def run_check(args, layout, stage, log, start=None, pins=None, config=None):
    command = [sys.executable, str(CHECK), "--def", str(layout), "--stage", stage, "--lef-dir", args.lef_dir,
               "--config", config or args.config, "--pins", pins or args.pins, "--limits", args.limits]
    if stage != "floorplan":
        command += ["--start-def", start or args.floorplan]
    run = subprocess.run(command, capture_output=True, text=True)
    Path(log).write_text(run.stdout + run.stderr)
    return run.returncode, run.stdout, run.stderr


def line_of(text, verdict, item):
    return next((line for line in text.splitlines() if line.startswith(f"{verdict} {item}:")), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan", required=True, help="2_floorplan.def")
    parser.add_argument("--placed", required=True, help="3_place_gp.def")
    parser.add_argument("--legal", required=True, help="3_place.def")
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="*", help="names of the cases to run, default all")
    args = parser.parse_args()

    known = {case["name"] for case in CASES}
    unknown = [name for name in args.cases if name not in known]
    if unknown:
        sys.exit(f"no case {', '.join(unknown)}; cases are {', '.join(sorted(known))}")
    cases = [case for case in CASES if not args.cases or case["name"] in args.cases]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layouts = {"floorplan": args.floorplan, "placed": args.placed, "legal": args.legal}

    # CLEAN INPUTS
    clean = {}
    for base in sorted({case.get("clean", case["base"]) for case in cases}):
        if not Path(layouts[base]).is_file():
            clean[base] = None
            continue
        _, output, _ = run_check(args, layouts[base], STAGES[base], out / f"clean_{base}.log")
        clean[base] = output

    # SPOILED INPUTS
    for case in cases:
        name = case["name"]
        base = case["base"]
        source = Path(layouts[base])
        clean_output = clean[case.get("clean", base)]
        if clean_output is None or not source.is_file():
            result(False, name, f"no layout {layouts[case.get('clean', base)]} or {source} to spoil")
            continue
        clean_line = line_of(clean_output, "PASS", case.get("clean_item", case["item"]))
        if clean_line is None:
            result(False, name, f"the clean {base} layout does not pass '{case.get('clean_item', case['item'])}',"
                   f" so the case shows nothing (see {out}/clean_{case.get('clean', base)}.log)")
            continue

        layout = source
        config = None
        spoiled = None
        if "fault" in case or "sed" in case:
            spoiled = out / f"{name}.def"
            if "fault" in case:
                made = subprocess.run([sys.executable, str(MUTATOR), case["fault"], str(source), str(spoiled)],
                                      capture_output=True, text=True)
            else:
                with open(spoiled, "w") as target:
                    made = subprocess.run(["sed", "-f", str(ROOT / case["sed"]), str(source)], stdout=target,
                                          stderr=subprocess.PIPE, text=True)
            if made.returncode != 0 or spoiled.read_bytes() == source.read_bytes():
                result(False, name, f"the layout was not spoiled: {made.stderr.strip() or 'no change'}")
                continue
            layout = spoiled
        if "config_fault" in case:
            config = out / f"{name}.mk"
            made = subprocess.run([sys.executable, str(MUTATOR), case["config_fault"], args.config, str(config)],
                                  capture_output=True, text=True)
            if made.returncode != 0:
                result(False, name, f"the settings were not spoiled: {made.stderr.strip()}")
                continue
        start = str(out / "missing_floorplan.def") if case.get("start") == "missing" else None
        pins = str(out / "missing_pins") if case.get("pins") == "missing" else None

        code, output, errors = run_check(args, layout, case.get("stage", STAGES[base]), out / f"{name}.log",
                                         start=start, pins=pins, config=config and str(config))
        fail_line = line_of(output, "FAIL", case["item"])
        if "Traceback" in errors:
            result(False, name, f"the check crashed (see {out}/{name}.log)")
        elif code == 0:
            result(False, name, f"the check passed the spoiled input (see {out}/{name}.log)")
        elif fail_line is None:
            result(False, name, f"the check failed without 'FAIL {case['item']}' (see {out}/{name}.log)")
        else:
            result(True, name, fail_line)
            if spoiled:
                spoiled.unlink()

    print(f"check_own_faults: {len(PASSES)} passed, {len(FAILS)} failed")
    sys.exit(1 if FAILS else 0)


if __name__ == "__main__":
    main()
