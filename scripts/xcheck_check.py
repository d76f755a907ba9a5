#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*[,)]?\s*(//.*)?$")
RELEASE = re.compile(r"^release (\S+) ns ck_mc_edges (\d+) hclk_edges (\d+)$")
SAMPLE = re.compile(r"^sample (ck_mc|hclk) (\d+)((?: \S+=[01xzXZ]+)+)$")
MEMORY = re.compile(r"^memory (\S+) words (\d+) written (\d+) writes (\d+) known_unwritten_bits (\d+)"
                    r" unknown_enable_edges (\d+)$")


# Control outputs are the top's 1-bit outputs and every valid, whatever its width
def control_ports(top):
    ports = []
    with open(top) as handle:
        for line in handle:
            match = OUTPUT.match(line)
            if match:
                width = 1 if match.group(1) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                name = match.group(4)
                if width == 1 or name.endswith("_valid"):
                    ports.append(name)
    if not ports:
        raise ValueError(f"{top}: no output ports found")
    return ports


def read_results(path):
    release = None
    samples = {"ck_mc": [], "hclk": []}
    memories = []
    done = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if done:
                raise ValueError(f"{path}:{number}: text after 'done': {line!r}")
            if line == "done":
                done = True
            elif match := RELEASE.match(line):
                if release is not None:
                    raise ValueError(f"{path}:{number}: a second release line")
                release = (float(match.group(1)), int(match.group(2)), int(match.group(3)))
            elif match := SAMPLE.match(line):
                if release is None:
                    raise ValueError(f"{path}:{number}: a sample before the release")
                clock, cycle = match.group(1), int(match.group(2))
                if cycle != len(samples[clock]):
                    raise ValueError(f"{path}:{number}: {clock} cycle {cycle} out of order")
                values = dict(field.split("=", 1) for field in match.group(3).split())
                samples[clock].append({name: value.lower() for name, value in values.items()})
            elif match := MEMORY.match(line):
                path = match.group(1).removesuffix(".u_xcheck_probe")
                memories.append((path, *map(int, match.groups()[1:])))
            else:
                raise ValueError(f"{path}:{number}: cannot read {line!r}")
    if not done:
        raise ValueError(f"{path}: the simulation did not finish (no 'done' line)")
    if release is None:
        raise ValueError(f"{path}: the resets were never released")
    return release, samples, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--top", required=True, help="source of the top module, for its output ports")
    parser.add_argument("--cycles", type=int, required=True, help="ck_mc cycles sampled after the release")
    parser.add_argument("--memories", type=int, required=True)
    args = parser.parse_args()

    try:
        ports = control_ports(args.top)
        release, samples, memories = read_results(args.results)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    time_ns, ck_mc_edges, hclk_edges = release
    print(f"resets released at {time_ns:.3f} ns, after {ck_mc_edges} ck_mc and {hclk_edges} hclk edges")
    if len(samples["ck_mc"]) != args.cycles:
        failures.append(f"FAIL {len(samples['ck_mc'])} ck_mc cycles sampled, {args.cycles} expected")
    if not samples["hclk"]:
        failures.append("FAIL no hclk cycle sampled")

    # CONTROL OUTPUTS
    for clock in ("ck_mc", "hclk"):
        for port in ports:
            unknown = []
            for cycle, values in enumerate(samples[clock]):
                if port not in values:
                    failures.append(f"FAIL control output {port} is not sampled in {clock} cycle {cycle}")
                    break
                if re.search(r"[xz]", values[port]):
                    unknown.append((cycle, values[port]))
            if unknown:
                cycle, value = unknown[0]
                failures.append(f"FAIL {port} is {value} at {clock} cycle {cycle} after the release"
                                f" ({len(unknown)} of {len(samples[clock])} {clock} cycles unknown)")
    print(f"{len(ports)} control outputs in {len(samples['ck_mc'])} ck_mc and {len(samples['hclk'])} hclk cycles:"
          f" {' '.join(ports)}")

    # DATA OUTPUTS, FOR THE RECORD
    for clock in ("ck_mc",):
        names = sorted({name for values in samples[clock] for name in values if name.startswith("data:")})
        for name in names:
            unknown = [cycle for cycle, values in enumerate(samples[clock]) if re.search(r"[xz]", values.get(name, ""))]
            if unknown:
                print(f"note: data output {name[5:]} holds unknown bits in {len(unknown)} of"
                      f" {len(samples[clock])} ck_mc cycles, from cycle {unknown[0]}")
    ready = [cycle for cycle, values in enumerate(samples["ck_mc"]) if values.get("mesh_req_ready") == "1"]
    print(f"mesh_req_ready first high in ck_mc cycle {ready[0]} after the release" if ready
          else "note: mesh_req_ready never rose")

    # MEMORIES
    if len(memories) != args.memories:
        failures.append(f"FAIL {len(memories)} memories reported, {args.memories} expected")
    for path, words, written, writes, known, enables in memories:
        if known:
            failures.append(f"FAIL {path}: {known} known bits in words that were never written")
        if enables:
            print(f"note: {path}: chip or write enable unknown at {enables} clock edges after the release")
    total_writes = sum(memory[3] for memory in memories)
    print(f"{len(memories)} memories, {total_writes} writes, "
          f"{sum(memory[4] for memory in memories)} known bits in unwritten words")

    for failure in failures:
        print(failure)
    if failures:
        return 1
    print("PASS no unknown control output after the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
