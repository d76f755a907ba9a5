import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("slow")
parser.add_argument("fast")
parser.add_argument("out")
args = parser.parse_args()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("swap: unbalanced braces")


def clock_to_output(text):
    groups = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{', text):
        body = text[pin.start():group_end(text, pin.start())]
        if "direction : output;" not in body:
            continue
        found = []
        for timing in re.finditer(r"timing\(\) \{", body):
            end = group_end(body, timing.start())
            if "timing_type : rising_edge;" in body[timing.start():end]:
                found.append((pin.start() + timing.start(), pin.start() + end))
        if found:
            groups[pin.group(1)] = found
    return groups


# SLOW CLOCK-TO-OUTPUT IN THE FAST MODEL
# As a session with several corners loaded writes it: every rising_edge
# group of the fast model is replaced by the slow one, and the slow tables'
# templates come along under their own names.
slow = Path(args.slow).read_text()
fast = Path(args.fast).read_text()
slow_groups = clock_to_output(slow)
fast_groups = clock_to_output(fast)
if set(slow_groups) != set(fast_groups):
    sys.exit("swap: the models have different outputs")
edits = []
for name, spans in fast_groups.items():
    text = "\n      ".join(re.sub(r"\((template_\d+)\)", r"(slow_\1)", slow[start:end]) for start, end in slow_groups[name])
    edits.append((spans[0][0], spans[-1][1], text))
for start, end, text in sorted(edits, reverse=True):
    fast = fast[:start] + text + fast[end:]
templates = "".join(
    re.sub(r"lu_table_template\((template_\d+)\)", r"lu_table_template(slow_\1)", slow[match.start():group_end(slow, match.start())]) + "\n  "
    for match in re.finditer(r"lu_table_template\(template_\d+\) \{", slow))
anchor = fast.index("lu_table_template(")
Path(args.out).write_text(fast[:anchor] + templates + fast[anchor:])
print(f"swap: clock-to-output of {len(edits)} outputs taken from {args.slow}")
