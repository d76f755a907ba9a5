CDC = "rtl/mcs_cfg_cdc.sv"
TB = "tb/pothole_mcs_tb.sv"


def start_late(stages):
    # bist_start leaves the crossing some ck_mc cycles late, so bist_done falls late
    return [
        (CDC, "  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      cfg_valid  <= 1'b0;",
         f"  logic [{stages - 1}:0] start_late;\n"
         "  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      start_late <= '0;\n      cfg_valid  <= 1'b0;"),
        (CDC, "      bist_start <= cfg_capture & held_start;",
         f"      start_late <= {{start_late, cfg_capture & held_start}};\n"
         f"      bist_start <= start_late[{stages - 1}];"),
    ]


def wait_late(stages):
    # the hold of the BIST fields ends some hclk cycles after the second capture
    return [
        (CDC, "  assign bist_wait = start_out | start_acked | start_landed;",
         f"  logic [{stages - 1}:0] wait_late;\n"
         "  always_ff @(posedge hclk) begin\n"
         "    if (!hresetn) wait_late <= '0;\n"
         "    else wait_late <= {wait_late, start_out | start_acked | start_landed};\n"
         "  end\n"
         "  assign bist_wait = start_out | start_acked | start_landed | (|wait_late);"),
    ]


def status_late(stages):
    # the status copy passes extra hclk registers, so every read is older
    return [
        (CDC, "  assign status_h.idle         = copy.idle;",
         f"  carried_t copy_late [{stages}];\n"
         "  always_ff @(posedge hclk) begin\n"
         "    copy_late[0] <= copy;\n"
         f"    for (int i = 1; i < {stages}; i++) copy_late[i] <= copy_late[i - 1];\n"
         "  end\n"
         "  assign status_h.idle         = copy.idle;"),
        (CDC, "  assign status_h.idle         = copy.idle;",
         f"  assign status_h.idle         = copy_late[{stages - 1}].idle;"),
        (CDC, "  assign status_h.accept_count = copy.accept_count;\n  assign status_h.retry_count  = copy.retry_count;",
         f"  assign status_h.accept_count = copy_late[{stages - 1}].accept_count;\n"
         f"  assign status_h.retry_count  = copy_late[{stages - 1}].retry_count;"),
    ]


MBIST_FIRST = r"test=mbist \+seed=1 "
MBIST_SECOND = r"test=mbist \+sram_fault"
COUNTERS = r"test=(workload|storm|random)"
FALL = r"bist_done (fell|still high) \d+ ck_mc cycles after (the|an accepted) BIST start, more than "
WAIT = r"(lasted|still held) \d+ ck_mc cycles.*more than "

# name: edits, runs (regular expression on the plusargs), expected message at each period
FAULTS = {
    "start_late_2": {
        "edits": start_late(2),
        "runs": MBIST_FIRST,
        "expect": {"1.1765": FALL + "8\\b", "1": FALL + "8\\b"},
    },
    "start_late_12": {
        "edits": start_late(12),
        "runs": MBIST_SECOND,
        "expect": {"1.1765": FALL + "31\\b", "1": FALL + "33\\b"},
    },
    "wait_late_10": {
        "edits": wait_late(10),
        "runs": MBIST_FIRST,
        "expect": {"1.1765": WAIT + "65\\b", "1": WAIT + "73\\b"},
    },
    "wait_late_16": {
        "edits": wait_late(16),
        "runs": MBIST_FIRST,
        "expect": {"1.1765": WAIT + "88\\b", "1": WAIT + "98\\b"},
    },
    "status_late_6": {
        "edits": status_late(6),
        "runs": COUNTERS,
        "expect": {"1.1765": r"model not so within 33 cycles",
                   "1": r"model not so within 37 cycles"},
    },
    "no_quiet_start": {
        "edits": [(TB, "op_quiet[id % AHB_SLOTS] = mc_up && !mc_in_reset",
                   "op_quiet[id % AHB_SLOTS] = 0 && mc_up && !mc_in_reset")],
        "runs": MBIST_FIRST,
        "expect": {"1.1765": r"bench: test bist_cases judged nothing against the wait of a refused start with no transfer under way",
                   "1": r"bench: test bist_cases judged nothing against the wait of a refused start with no transfer under way"},
    },
    "age_rule_old": {
        "edits": [(TB, "start_wait = (start_stamps[round] - at) & (start_spans[round] - 1);",
                   "start_wait = (start_stamps[round] - at) & 3;")],
        "runs": r"test=storm \+seed=4",
        "expect": {"1": r"bench: the age bursts left word bits of a retry list at one value"},
    },
}
