#!/usr/bin/env python3
"""Write the design description of the DDR5-8000 speed grade.

It is design.json with the ck_mc period and target at 1.000 ns
(Specification of POTHOLE-MCS, Speed grades); the sign-off's bench applies
the first clock's period to every run. Everything else, the bench runs
included, is copied as it is. With --check FILE it compares instead and
exits 1 where FILE differs from what it would write.
"""
import argparse
import json
import sys

CK_MC_NS = {"6800": 1.1765, "8000": 1.0}


def graded(design, grade):
    clocks = design["clocks"]
    if not clocks or clocks[0]["port"] != "ck_mc":
        sys.exit("design.json: the first clock is not ck_mc")
    if abs(clocks[0]["period_ns"] - CK_MC_NS["6800"]) > 1e-9:
        sys.exit(f"design.json: ck_mc period {clocks[0]['period_ns']} ns is not the DDR5-6800 grade's")
    clocks[0]["period_ns"] = CK_MC_NS[grade]
    clocks[0]["target_ns"] = CK_MC_NS[grade]
    design["generated"] = f"written by scripts/grade_design.py from design.json for the DDR5-{grade} grade; do not edit"
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--grade", default="8000", choices=["8000"])
    parser.add_argument("--check", metavar="FILE")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    text = json.dumps(graded(design, args.grade), indent=2) + "\n"
    if args.check:
        with open(args.check) as handle:
            if handle.read() != text:
                print(f"FAIL {args.check} differs from {args.design} at the DDR5-{args.grade} grade: run make design_8000.json")
                sys.exit(1)
        print(f"PASS {args.check} is {args.design} at the DDR5-{args.grade} grade")
        return
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
