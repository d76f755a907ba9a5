#!/usr/bin/env python3
import re
import sys
from pathlib import Path

MODES = ["flow", "func", "shift", "mbist"]
KINDS = ["setup", "hold", "slew", "capacitance", "fanout"]
SURVEY = re.compile(r"^(before|after) mode (\w+): " + " ".join(rf"{kind} (\d+)" for kind in KINDS) + r" \(")
ROUTE = re.compile(r"^(route|after): (\d+) detailed-router violations")


def main():
    lines = Path(sys.argv[1]).read_text().splitlines()
    surveys = {}
    routes = {}
    for line in lines:
        survey = SURVEY.match(line)
        if survey:
            surveys[(survey.group(1), survey.group(2))] = dict(zip(KINDS, map(int, survey.groups()[2:])))
        route = ROUTE.match(line)
        if route:
            routes[route.group(1)] = int(route.group(2))
    failures = []
    for when in ("before", "after"):
        for mode in MODES:
            if (when, mode) not in surveys:
                failures.append(f"no {when} line for mode {mode}")
    before = surveys.get(("before", "flow"), {})
    for kind in ("setup", "hold"):
        if not before.get(kind):
            failures.append(f"planted {kind} misses not seen before the stage")
    for mode in MODES:
        for kind, count in surveys.get(("after", mode), {}).items():
            if count:
                failures.append(f"{count} {kind} violations left in mode {mode}")
    for step in ("route", "after"):
        if step not in routes:
            failures.append(f"no router count for step {step}")
        elif routes[step]:
            failures.append(f"{routes[step]} detailed-router violations at step {step}")
    for failure in failures:
        print("FAIL eco fault:", failure)
    if failures:
        sys.exit(1)
    print(f"PASS eco fault: setup {before['setup']} and hold {before['hold']} misses before, none after, 0 router violations")


if __name__ == "__main__":
    main()
