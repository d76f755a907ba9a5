#!/usr/bin/env python3
"""Keep the outline, rows, pins and macros of a final DEF, as the start of a later layout's frozen check.

The written DEF holds the header, DIEAREA, ROW, PINS and the macro
instances of the input and nothing else, with a first line that names the
input by its checksum. The frozen check reads the core from the rows and
needs instances to read the design.
"""
import argparse
import hashlib
import re

DROPPED = ("REGIONS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "GROUPS")
SINGLE = ("TRACKS", "GCELLGRID", "#")
MACRO = re.compile(r"^\s*- \S+ fakeram7_\S+ .*;\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()
    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    print(f"# Outline, rows, pins and macros of release {args.release}, written by scripts/release_pins.py "
          f"from its final DEF (sha256 {digest}). Do not edit by hand.")
    section = None
    macros = []
    for line in open(args.def_file):
        word = line.split()[0] if line.split() else ""
        if section:
            if word == "END" and line.split()[1:2] == [section]:
                if section == "COMPONENTS":
                    print(f"COMPONENTS {len(macros)} ;")
                    print("".join(macros), end="")
                    print(line, end="")
                section = None
            elif section == "COMPONENTS" and MACRO.match(line):
                macros.append(line)
            continue
        if word in DROPPED or word == "COMPONENTS":
            section = word
            continue
        if word.startswith(SINGLE):
            continue
        print(line, end="")


if __name__ == "__main__":
    main()
