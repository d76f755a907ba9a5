#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time


def run_one(bench, args, period, log):
    command = [bench, "+verilator+seed+1"] + args.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = pathlib.Path(log).read_text(errors="replace")
    passed = status == 0 and "BENCH PASS" in text
    return passed, time.time() - start, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--only", default="", help="regular expression on the plusargs")
    parser.add_argument("--plusargs", action="append", default=[], help="runs instead of the design's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--show", default=r"^(ERROR|NOTE bounds|NOTE with no|FIGURE bist|NOTE age)",
                        help="log lines to print")
    options = parser.parse_args()

    runs = options.plusargs or json.load(open(options.design))["bench"]["plusargs"]
    runs = [r for r in runs if re.search(options.only, r)]
    if not runs:
        print("no run selected")
        return 1
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    logs = [out / (re.sub(r"[^A-Za-z0-9=_.,]+", "_", r.replace(" +", ",").lstrip("+"))[:90] + ".log") for r in runs]
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        jobs = [pool.submit(run_one, options.bench, r, options.period, log) for r, log in zip(runs, logs)]
        for run, log, job in zip(runs, logs, jobs):
            passed, seconds, text = job.result()
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {options.period} ns {run} ({seconds:.0f} s) {log}")
            for line in text.splitlines():
                if re.search(options.show, line):
                    print("    " + line)
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
