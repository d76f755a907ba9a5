#!/usr/bin/env python3
import sys

# The flops at places 100 and 300 of chain 9 trade places in the description.
# Length, ends, lockups and inversions stay as they were.
CHAIN = 9
PLACES = (100, 300)


def main():
    if len(sys.argv) != 3:
        print("usage: scan_order_fault.py DESCRIPTION FAULTY_DESCRIPTION", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().splitlines()

    # flop CHAIN POSITION INSTANCE CLOCK EDGE GATE INVERTED
    rows = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 8 and fields[0] == "flop" and fields[1] == str(CHAIN) and int(fields[2]) in PLACES:
            rows[int(fields[2])] = (number, fields)
    if sorted(rows) != sorted(PLACES):
        print(f"scan_order_fault: chain {CHAIN} has no flops at places {PLACES}", file=sys.stderr)
        return 1
    (first_line, first), (second_line, second) = (rows[place] for place in PLACES)
    lines[first_line] = " ".join(first[:3] + second[3:7] + first[7:])
    lines[second_line] = " ".join(second[:3] + first[3:7] + second[7:])

    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_order_fault: in chain {CHAIN} {first[3]} and {second[3]} trade places {PLACES[0]} and {PLACES[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
