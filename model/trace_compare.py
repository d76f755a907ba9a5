"""Usage: python3 model/trace_compare.py [--depth N] [--show N] TRACE...

Drives the reference model with the inputs that the RTL saw in each port
trace (model/port_trace.sv) and compares the outputs edge by edge: request
ready, every response, every grant with tag and class, and every command on
both sequencer ports. Exits 1 on any mismatch, and 2 on a trace it cannot read.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pothole_model as reference  # noqa: E402

COLUMNS = ("edge pin_rst rst cfg resv prio shift bist req_valid req_ready hdr rsp_valid rsp_retry rsp_tag "
           "gnt0 gnt0_tag gnt0_class gnt1 gnt1_tag gnt1_class").split()
for _number in range(2):
    COLUMNS += [f"cmd{_number}_valid", f"cmd{_number}_ready", f"cmd{_number}", f"bank_ready{_number}",
                f"evt{_number}", f"act{_number}", f"all{_number}", f"evt_bank{_number}", f"evt_row{_number}"]


class TraceError(Exception):
    pass


def known(text, name, line_number):
    try:
        return int(text, 16)
    except ValueError:
        raise TraceError(f"line {line_number}: {name} is '{text}', not a known value")


def fields_of(resv, prio, shift):
    resv_table = [[(resv >> ((4 * number + klass) * 7)) & 0x7F for klass in range(4)] for number in range(2)]
    prio_list = [(prio >> (4 * klass)) & 0xF for klass in range(4)]
    shift_list = [(shift >> (2 * klass)) & 0x3 for klass in range(4)]
    return resv_table, prio_list, shift_list


def read_trace(path):
    with open(path) as trace:
        header = trace.readline().split()
        if header[1:] != COLUMNS:
            raise TraceError(f"{path}: the column line does not match the port trace")
        for line_number, line in enumerate(trace, 2):
            words = line.split()
            if len(words) != len(COLUMNS):
                raise TraceError(f"{path} line {line_number}: {len(words)} columns, expected {len(COLUMNS)}")
            yield line_number, dict(zip(COLUMNS, words))


def inputs_of(row, line_number):
    inputs = reference.Inputs()
    inputs.reset = row["rst"] != "1"
    if inputs.reset:
        return inputs
    inputs.cfg_valid = known(row["cfg"], "cfg", line_number) == 1
    inputs.resv, inputs.prio, inputs.shift = fields_of(known(row["resv"], "resv", line_number),
                                                       known(row["prio"], "prio", line_number),
                                                       known(row["shift"], "shift", line_number))
    inputs.bist_mode = known(row["bist"], "bist", line_number) == 1
    inputs.req_valid = known(row["req_valid"], "req_valid", line_number) == 1
    inputs.taken = inputs.req_valid and known(row["req_ready"], "req_ready", line_number) == 1
    if inputs.taken:
        inputs.req_header = reference.Header(known(row["hdr"], "hdr", line_number))
    for number in range(2):
        inputs.cmd_ready[number] = known(row[f"cmd{number}_ready"], "cmd_ready", line_number) == 1
        inputs.bank_ready[number] = known(row[f"bank_ready{number}"], "bank_ready", line_number)
        if known(row[f"evt{number}"], "evt", line_number):
            inputs.events[number] = reference.Event(
                True, known(row[f"act{number}"], "act", line_number) == 1,
                known(row[f"all{number}"], "all", line_number) == 1,
                known(row[f"evt_bank{number}"], "evt_bank", line_number),
                known(row[f"evt_row{number}"], "evt_row", line_number))
    return inputs


def seen_outputs(row):
    """The RTL's outputs as text, so that an unknown bit shows in a mismatch."""
    seen = {"ready": row["req_ready"]}
    seen["rsp"] = f"tag={row['rsp_tag']} retry={row['rsp_retry']}" if row["rsp_valid"] != "0" else "none"
    for number in range(2):
        if row[f"gnt{number}"] != "0":
            seen[f"gnt{number}"] = f"tag={row[f'gnt{number}_tag']} class={int(row[f'gnt{number}_class'], 16)}" \
                if all(c in "0123456789abcdef" for c in row[f"gnt{number}_class"]) else \
                f"tag={row[f'gnt{number}_tag']} class={row[f'gnt{number}_class']}"
        else:
            seen[f"gnt{number}"] = "none"
        seen[f"cmd{number}"] = row[f"cmd{number}"] if row[f"cmd{number}_valid"] != "0" else "none"
    return seen


def expected_outputs(result):
    expected = {"ready": str(int(result.ready))}
    expected["rsp"] = f"tag={result.rsp[0]:02x} retry={result.rsp[1]}" if result.rsp is not None else "none"
    for number in range(2):
        grant = result.gnt[number]
        expected[f"gnt{number}"] = f"tag={grant[0]:02x} class={grant[1]}" if grant is not None else "none"
        command = result.cmd[number]
        expected[f"cmd{number}"] = f"{command:018x}" if command is not None else "none"
    return expected


def compare(path, depth, model_class=reference.Model):
    model = model_class(depth)
    mismatches = []
    counts = {"edges": 0, "compared": 0, "taken": 0, "rsp": 0, "retry": 0, "gnt": 0, "cmd": 0, "stall": 0,
              "event": 0, "reset": 0}
    reset_seen = False
    for line_number, row in read_trace(path):
        counts["edges"] += 1
        inputs = inputs_of(row, line_number)
        result = model.step(inputs)
        if inputs.reset:
            counts["reset"] += 1
            reset_seen = True
            continue
        if not reset_seen:
            continue
        counts["compared"] += 1
        seen = seen_outputs(row)
        expected = expected_outputs(result)
        for port in expected:
            if expected[port] != seen[port]:
                mismatches.append((int(row["edge"]), port, expected[port], seen[port]))
        counts["taken"] += inputs.taken
        counts["rsp"] += seen["rsp"] != "none"
        counts["retry"] += seen["rsp"].endswith("retry=1")
        for number in range(2):
            counts["gnt"] += seen[f"gnt{number}"] != "none"
            counts["cmd"] += seen[f"cmd{number}"] != "none" and inputs.cmd_ready[number]
            counts["stall"] += seen[f"cmd{number}"] != "none" and not inputs.cmd_ready[number]
            counts["event"] += inputs.events[number].valid
    return counts, mismatches, model.coverage


def main(argv):
    parser = argparse.ArgumentParser(description="Compare the reference model with port traces of the RTL")
    parser.add_argument("--depth", type=int, default=54)
    parser.add_argument("--show", type=int, default=10, help="mismatches printed per trace")
    parser.add_argument("traces", nargs="+")
    arguments = parser.parse_args(argv[1:])
    status = 0
    for path in arguments.traces:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            counts, mismatches, coverage = compare(path, arguments.depth)
        except (OSError, TraceError) as error:
            print(f"FAIL {name}: {error}")
            return 2
        if counts["compared"] == 0:
            print(f"FAIL {name}: no edge out of reset to compare")
            status = 1
            continue
        summary = (f"{counts['compared']} of {counts['edges']} edges, {counts['taken']} headers taken, "
                   f"{counts['rsp']} responses ({counts['retry']} retry), {counts['gnt']} grants, "
                   f"{counts['cmd']} commands taken, {counts['stall']} stalled command cycles, "
                   f"{counts['event']} row events, {counts['reset']} reset edges")
        if mismatches:
            status = 1
            print(f"FAIL {name}: {len(mismatches)} mismatches over {summary}")
            for edge, port, expected, seen in mismatches[:arguments.show]:
                print(f"  edge {edge} {port}: model {expected}, RTL {seen}")
        else:
            print(f"PASS {name}: {summary}")
        print(f"  cases: {', '.join(f'{count} {case}' for case, count in coverage.items())}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
