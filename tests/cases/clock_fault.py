#!/usr/bin/env python3
"""Writes a copy of a final DEF in which the ck_mc leaf buffer with the most sinks is shrunk to BUFx2."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
component = re.compile(r"^(\s*- (clkbuf_leaf_\S+_ck_mc) )(BUF\S+)( .*)$")
text = open(source).read()

# Sinks of each leaf buffer: the pins on the net that its Y drives.
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
sinks = {}
for net in nets.split("\n    - ")[1:]:
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.split("+")[0])
    drivers = [inst for inst, pin in pins if pin == "Y" and re.fullmatch(r"clkbuf_leaf_\S+_ck_mc", inst)]
    if drivers:
        sinks[drivers[0]] = len(pins) - 1
if not sinks:
    sys.exit(f"no leaf buffer of ck_mc found in {source}")
chosen = max(sorted(sinks), key=lambda name: sinks[name])

changed = None
with open(target, "w") as outfile:
    for line in text.splitlines(keepends=True):
        match = component.match(line)
        if match and match.group(2) == chosen and match.group(3) != "BUFx2_ASAP7_75t_L":
            line = f"{match.group(1)}BUFx2_ASAP7_75t_L{match.group(4)}\n"
            changed = chosen
        outfile.write(line)
if changed is None:
    sys.exit(f"{chosen} is no larger buffer than BUFx2 in {source}")
print(f"{changed} ({sinks[changed]} sinks) is now BUFx2_ASAP7_75t_L")
