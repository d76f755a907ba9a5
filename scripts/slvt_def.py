#!/usr/bin/env python3
"""Copy a DEF with only its macros and SLVT logic cells (no fill) in COMPONENTS and no nets, to draw where SLVT sits."""
import re
import sys

KEPT = re.compile(r"^\s*- \S+ (fakeram7_\S+|(?!FILLER|DECAP|TAPCELL)\S+_ASAP7_75t_SL) .*;\s*$")


def main():
    source, target = sys.argv[1], sys.argv[2]
    kept = []
    section = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            word = line.split()[0] if line.split() else ""
            if section:
                if word == "END":
                    out.write(f"{section} {len(kept) if section == 'COMPONENTS' else 0} ;\n")
                    if section == "COMPONENTS":
                        out.writelines(kept)
                    out.write(line)
                    section = None
                elif section == "COMPONENTS" and KEPT.match(line):
                    kept.append(line)
                continue
            if word in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = word
                continue
            out.write(line)
    print(f"{target}: {len(kept)} macros and SLVT cells kept")


if __name__ == "__main__":
    main()
