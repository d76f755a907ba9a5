#!/usr/bin/env python3
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist  # noqa: E402

# Chain 7 loses its scan input. In chain 9 the flops at places 100 and 300
# trade scan inputs, which shortens the chain and closes the flops between
# them into a ring.
CUT_CHAIN = 7
SWAP_CHAIN = 9
SWAP_PLACES = (100, 300)


def set_scan_input(text, cell, old, new):
    start = text.find(f" {cell} ")
    if start < 0 or text.find(f" {cell} ", start + 1) >= 0:
        raise ValueError(f"cell {cell} is not named exactly once")
    end = text.index(";", start)
    statement = text[start:end]
    connection = re.compile(r"\.SI\(\s*" + re.escape(old) + r"\s*\)")
    if len(connection.findall(statement)) != 1:
        raise ValueError(f"cell {cell} has no scan input {old}")
    return text[:start] + connection.sub(lambda match: f".SI({new})", statement) + text[end:]


def main():
    if len(sys.argv) != 3:
        print("usage: scan_shift_fault.py NETLIST FAULTY_NETLIST", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    netlist = Netlist(source)
    text = pathlib.Path(source).read_text()

    # The first flop's scan input is cut, whether the port reaches it
    # straight or through a port buffer.
    cut_trace = netlist.trace(CUT_CHAIN)
    if cut_trace["problem"] or not cut_trace["flops"]:
        print(f"scan_shift_fault: chain {CUT_CHAIN} cannot be traced: {cut_trace['problem']}", file=sys.stderr)
        return 1
    head = cut_trace["flops"][0]
    try:
        text = set_scan_input(text, head, netlist.cells[head][1]["SI"], "")
    except ValueError as error:
        print(f"scan_shift_fault: {error}", file=sys.stderr)
        return 1

    trace = netlist.trace(SWAP_CHAIN)
    if trace["problem"] or len(trace["flops"]) < max(SWAP_PLACES):
        print(f"scan_shift_fault: chain {SWAP_CHAIN} cannot be traced: {trace['problem']}", file=sys.stderr)
        return 1
    first, second = (trace["flops"][place - 1] for place in SWAP_PLACES)
    first_input = netlist.cells[first][1]["SI"]
    second_input = netlist.cells[second][1]["SI"]
    try:
        text = set_scan_input(text, first, first_input, second_input)
        text = set_scan_input(text, second, second_input, first_input)
    except ValueError as error:
        print(f"scan_shift_fault: {error}", file=sys.stderr)
        return 1
    pathlib.Path(target).write_text(text)
    print(f"scan_shift_fault: scan_in[{CUT_CHAIN}] cut; in chain {SWAP_CHAIN} {first} and {second} trade scan inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
