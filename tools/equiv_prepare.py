import argparse
import collections
import fnmatch
import pathlib
import re
import shutil
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*?)\)\s*;\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def strip_ports(text, top, ports):
    """Turn the named output ports of top into inner wires."""
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {top} not found in the netlist")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports {', '.join(missing)} not found in module {top}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in module {top}")
    return text


def check_scan_only(text, scan_only, scan_input):
    """Return the instances of scan-only cells, after checking that each
    output named in scan_only loads nothing but scan inputs of other cells."""
    loads = collections.defaultdict(list)
    outputs = []
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        for pin, net in CONNECTION.findall(match.group(3)):
            loads[net].append((name, cell, pin))
            if any(fnmatch.fnmatchcase(cell, pattern.split("/")[0]) and pin == pattern.split("/")[1]
                   for pattern in scan_only):
                outputs.append((name, cell, net))
    assigned = {source for _, source in ASSIGN.findall(text)}

    faults = []
    for name, cell, net in outputs:
        others = [(load, pin) for load, _, pin in loads[net] if load != name]
        if net in assigned:
            faults.append(f"{name} ({cell}) drives {net}, which is assigned to another net")
        if not others:
            faults.append(f"{name} ({cell}) drives nothing on {net}")
        for load, pin in others:
            if pin != scan_input:
                faults.append(f"{name} ({cell}) drives {load}/{pin}, which is no scan input")
    if faults:
        sys.exit("scan-only cells with a functional load:\n  " + "\n  ".join(faults))
    return sorted({name for name, _, _ in outputs})


def drop_physical(text, physical):
    """Remove the instances of cells without signal pins (taps, fill, decap),
    which have no Liberty view."""
    dropped = 0

    def drop(match):
        nonlocal dropped
        if matches(match.group(1), physical):
            dropped += 1
            return ""
        return match.group(0)

    return INSTANCE.sub(drop, text), dropped


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def yaml_map(items):
    pairs = (item.split("=", 1) for item in items)
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


def main():
    parser = argparse.ArgumentParser(description="Lay out an equivalence job: the netlist copy, the hints and the job file.")
    parser.add_argument("--job", required=True, help="folder of the job, which must not lie behind a link")
    parser.add_argument("--reference", required=True, help="reference netlist, with its .boxes file beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--physical", action="append", default=[], help="pattern of cells without function")
    parser.add_argument("--scan-only", action="append", default=[], help="CELL/PIN: an output that may load scan inputs only")
    parser.add_argument("--scan-input", default="SI")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="NAME=LEVEL")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="600")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free",
                        help="free: the netlist must agree for every value of an x of the reference")
    args = parser.parse_args()

    job = pathlib.Path(args.job)
    inputs = job / "in"
    shutil.rmtree(job, ignore_errors=True)
    inputs.mkdir(parents=True)

    # REFERENCE AND HINTS
    reference = pathlib.Path(args.reference)
    shutil.copyfile(reference, inputs / "ref.v")
    shutil.copyfile(reference.with_name(reference.name + ".boxes"), inputs / "ref.v.boxes")
    shutil.copytree(args.stages, inputs / "stages", symlinks=False)

    # NETLIST COPY
    text = pathlib.Path(args.netlist).read_text()
    text = strip_ports(text, args.top, args.remove_port)
    lockups = check_scan_only(text, args.scan_only, args.scan_input)
    text, dropped = drop_physical(text, args.physical)
    (inputs / "net.v").write_text(text)
    print(f"netlist copy: {len(args.remove_port)} ports made wires, {dropped} physical cells dropped, "
          f"{len(lockups)} scan-only cells that load scan inputs alone")

    # JOB
    # The resets are held for one edge of each clock, the shortest round.
    # A longer round would let a netlist pass that needs a longer reset.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
        "control_rule: off",
        f"constants: {yaml_map(args.constant)}",
    ]
    if args.reset:
        lines += [
            f"reset: {yaml_map(args.reset)}",
            "reset_cycles: 1",
            "settle_on: two_clocks",
        ]
    lines += [
        "no_guess: true",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (job / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
