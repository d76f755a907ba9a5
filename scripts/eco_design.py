#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

Every RTL, bench and include path of the copied design.json is made to point
into the copy, so the sign-off reads the patched files from the project root.
"""
import json
import os
import sys


def main():
    copy = sys.argv[1]
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(copy, path)
        if not os.path.exists(target):
            sys.exit(f"{path} of the patched design.json is not in {copy}")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
