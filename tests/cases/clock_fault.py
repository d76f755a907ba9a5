#!/usr/bin/env python3
"""Writes a copy of a final DEF in which one leaf buffer of the ck_mc tree is shrunk to BUFx2."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
component = re.compile(r"^(\s*- (clkbuf_leaf_\S+_ck_mc) )(BUF\S+)( .*)$")
changed = None
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        match = component.match(line)
        if match and changed is None and match.group(3) != "BUFx2_ASAP7_75t_L":
            line = f"{match.group(1)}BUFx2_ASAP7_75t_L{match.group(4)}\n"
            changed = match.group(2)
        outfile.write(line)
if changed is None:
    sys.exit(f"no leaf buffer of ck_mc found in {source}")
print(f"{changed} is now BUFx2_ASAP7_75t_L")
