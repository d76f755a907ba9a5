"""Lay out an equivalence job: the netlist copy, the hints and the job file."""

import argparse
import fnmatch
import pathlib
import re
import shutil
import sys


def strip_netlist(text, top, ports, physical):
    """Return text with the named output ports of top turned into wires and
    the instances of physical-only cells removed."""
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

    # Cells without signal pins (taps, fill, decap) have no Liberty view.
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((?:[^;]*?)\)\s*;\s*$", re.M | re.S)
    dropped = 0

    def drop(m):
        nonlocal dropped
        if any(fnmatch.fnmatchcase(m.group(1), pattern) for pattern in physical):
            dropped += 1
            return ""
        return m.group(0)

    text = instance.sub(drop, text)
    return text, dropped


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--job", required=True, help="folder of the job, which must not lie behind a link")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--physical", action="append", default=[], help="pattern of cells without function")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    job = pathlib.Path(args.job)
    inputs = job / "in"
    text, dropped = strip_netlist(pathlib.Path(args.netlist).read_text(), args.top, args.remove_port, args.physical)
    (inputs / "net.v").write_text(text)
    print(f"netlist copy: {len(args.remove_port)} ports made wires, {dropped} physical cells dropped")

    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(args.stages, inputs / "stages", symlinks=False)

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (job / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
