#!/usr/bin/env python3
import argparse
import importlib.util
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def load_faults():
    spec = importlib.util.spec_from_file_location("bench_faults", ROOT / "tests/cases/bench_faults.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.FAULTS


def plant(source, edits):
    for name, old, new in edits:
        path = source / name
        text = path.read_text()
        if text.count(old) != 1:
            raise SystemExit(f"{path}: the text to replace is found {text.count(old)} times, not once")
        path.write_text(text.replace(old, new))


def build(source, out, jobs):
    subprocess.run([str(ROOT / "scripts/bench_build.sh"), str(source), str(out), str(jobs)], check=True)
    return out / "obj/bench"


def runs(bench, period, out, only, jobs):
    command = [sys.executable, str(ROOT / "scripts/bench_runs.py"), "--bench", str(bench), "--period", period,
               "--out", str(out), "--design", str(ROOT / "design.json"), "--only", only, "--jobs", str(jobs),
               "--show", "^ERROR"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", default="", help="regular expression on the fault names")
    parser.add_argument("--unplanted", action="store_true", help="also run every run on the design as it is")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    out = pathlib.Path(options.out).resolve()
    faults = {name: fault for name, fault in load_faults().items() if re.search(options.only, name)}
    if not faults:
        raise SystemExit("no fault selected")
    start = time.time()
    failed = 0
    periods = ["1.1765", "1"]

    if options.unplanted:
        bench = build(ROOT, out / "unplanted", options.jobs)
        for period in periods:
            status, text = runs(bench, period, out / "unplanted" / f"runs_{period}", "", options.jobs)
            print(f"unplanted at {period} ns: {text.strip().splitlines()[-1]}")
            if status != 0:
                print(text)
                failed += 1

    for name, fault in faults.items():
        source = out / name / "src"
        shutil.rmtree(source, ignore_errors=True)
        source.mkdir(parents=True)
        for part in ("rtl", "tb", "design.json"):
            if (ROOT / part).is_dir():
                shutil.copytree(ROOT / part, source / part)
            else:
                shutil.copy(ROOT / part, source / part)
        plant(source, fault["edits"])
        bench = build(source, out / name / "sim", options.jobs)
        for period, expected in fault["expect"].items():
            status, text = runs(bench, period, out / name / f"runs_{period}", fault["runs"], options.jobs)
            logs = [line.split()[-1] for line in text.splitlines() if line.startswith(("PASS", "FAIL"))]
            seen = [line for log in logs for line in pathlib.Path(log).read_text(errors="replace").splitlines()
                    if line.startswith("ERROR") and re.search(expected, line)]
            if status != 0 and seen:
                print(f"caught {name} at {period} ns: {seen[0]}")
            else:
                failed += 1
                print(f"MISSED {name} at {period} ns: bench exit {status}, expected /{expected}/")
                print(text)
    print(f"{time.time() - start:.0f} s")
    print(f"{'all caught' if failed == 0 else f'{failed} not as expected'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
