"""Usage: python3 model/pothole_model.py STIMULUS

A stimulus holds one directive a line, "<cycle> <directive> <arguments>", in
cycle order. "#" starts a comment. Numbers may be decimal or 0x hexadecimal.

  0 depth 48                          QUEUE_DEPTH (48 to 64), cycle 0 only
  0 resv 0 40 8 0 0                   RESV of subchannel 0, classes 0 to 3
  0 prio 12 8 4 0                     PRIO of classes 0 to 3
  0 shift 2 2 2 2                     SHIFT of classes 0 to 3
  0 bank_ready 1 0xffffffff           seq1_bank_ready from this cycle on
  0 cmd_ready 0 0                     seq0_cmd_ready from this cycle on
  7 event 0 act bank=5 row=100        also "pre bank=5" and "all"
  5 req sub=0 class=2 tag=0x11 bank=3 row=100 token=1 col=0 op=0 src=0 side=0
 40 run                               last cycle to simulate

Cycle 0 is the first cycle with mesh_req_ready high after a ck_mc reset, so
the stamp counter is zero there. A configuration line lands in its cycle and
counts for that cycle's decisions. An event line is on the pins in its cycle
only. A request is offered from its cycle on, in file order, and held until
it is taken. Defaults are the register reset values, every bank ready and
both command ports ready.

The output has one line per port event, "<cycle> <event> <fields>", in cycle
order: ready changes, responses (rsp), grants (gnt0, gnt1), commands at the
cycle they are taken (cmd0, cmd1) and error events at their decision cycle,
then the counts of each subchannel after the last cycle.
"""

import sys
from collections import Counter, deque
from dataclasses import dataclass, field

CLASSES = 4
BANKS = 32
LIST_CAPACITY = 512
AGE_LIMIT = 127
STARVE_LIMIT = 255
COUNTER_LIMIT = 255
CAP_LEVEL = 16
READY_LIMIT = 3
STAMP_PERIOD = 16
RESV_DEFAULT = [16] * CLASSES
PRIO_DEFAULT = [12, 8, 4, 0]
SHIFT_DEFAULT = [2] * CLASSES

COVERAGE_CASES = ("grant among lists", "grant with a capped list", "grant with an aged term above 15",
                  "head after a saturated wait", "refusal not logged", "pick", "pick with two or more classes ready",
                  "pick of an urgent entry", "pick of a row hit", "pick with a capped class")

EVENT_ORDER = {"ready": 0, "rsp": 1, "gnt0": 2, "gnt1": 3, "cmd0": 4, "cmd1": 5, "error": 6}


class StimulusError(Exception):
    pass


# HEADER AND COMMAND FIELDS

def make_header(fields):
    value = fields["op"] & 0xF
    value |= (fields["class"] & 0x3) << 4
    value |= (fields["token"] & 0x1) << 6
    value |= (fields["sub"] & 0x1) << 7
    value |= (fields["bank"] & 0x1F) << 8
    value |= (fields["row"] & 0x3FFFF) << 13
    value |= (fields["col"] & 0x7FF) << 31
    value |= (fields["src"] & 0xFF) << 42
    value |= (fields["tag"] & 0xFF) << 50
    value |= (fields["side"] & 0x7FFF) << 58
    return value


@dataclass(frozen=True)
class Header:
    bits: int

    def field(self, low, width):
        return (self.bits >> low) & ((1 << width) - 1)

    @property
    def opcode(self):
        return self.field(0, 4)

    @property
    def klass(self):
        return self.field(4, 2)

    @property
    def token(self):
        return self.field(6, 1)

    @property
    def sub(self):
        return self.field(7, 1)

    @property
    def bank(self):
        return self.field(8, 5)

    @property
    def bank_group(self):
        return self.field(10, 3)

    @property
    def row(self):
        return self.field(13, 18)

    @property
    def column(self):
        return self.field(31, 11)

    @property
    def source(self):
        return self.field(42, 8)

    @property
    def tag(self):
        return self.field(50, 8)

    @property
    def sideband(self):
        return self.field(58, 15)


def make_command(header, row_hit):
    value = header.opcode
    value |= header.bank << 4
    value |= header.row << 9
    value |= header.column << 27
    value |= header.tag << 38
    value |= (1 if row_hit else 0) << 46
    value |= header.klass << 47
    value |= header.source << 49
    value |= header.sideband << 57
    return value


# PORTS OF ONE CYCLE

@dataclass
class Event:
    valid: bool = False
    act: bool = False
    all: bool = False
    bank: int = 0
    row: int = 0


@dataclass
class Inputs:
    reset: bool = False                 # ck_mc reset active at this edge
    cfg_valid: bool = True
    resv: list = field(default_factory=lambda: [list(RESV_DEFAULT), list(RESV_DEFAULT)])
    prio: list = field(default_factory=lambda: list(PRIO_DEFAULT))
    shift: list = field(default_factory=lambda: list(SHIFT_DEFAULT))
    bist_mode: bool = False
    req_valid: bool = False
    req_header: Header = None
    taken: bool = None                  # the handshake seen at the port, if known
    cmd_ready: list = field(default_factory=lambda: [True, True])
    bank_ready: list = field(default_factory=lambda: [0xFFFFFFFF, 0xFFFFFFFF])
    events: list = field(default_factory=lambda: [Event(), Event()])


@dataclass
class Outputs:
    ready: bool
    rsp: tuple                          # (tag, retry) or None
    gnt: list                           # per subchannel (tag, class) or None
    cmd: list                           # per subchannel command value or None
    taken: bool = False
    cmd_taken: list = field(default_factory=lambda: [False, False])
    errors: list = field(default_factory=list)


# STATE

@dataclass
class Entry:
    header: Header
    age: int = 0
    row_hit: bool = False
    waiting: bool = True


@dataclass
class RetryList:
    entries: deque = field(default_factory=deque)   # (tag, stamp at refusal)
    wait: int = 0
    head_time: int = 0


@dataclass
class Pick:
    index: int
    group: int
    row_hit: bool


@dataclass
class Port:
    command: int
    index: int
    klass: int
    group: int


class BackEnd:
    def __init__(self, depth):
        self.entries = {}
        self.free_vector = set(range(depth))
        self.t2 = None                  # accepted header
        self.t3 = None                  # (header, index)
        self.release = None             # (class, index) counted at the end of F+2
        self.bank_ready = 0xFFFFFFFF    # input register
        self.event = Event()            # input register
        self.open_rows = [None] * BANKS
        self.ready_early = set()
        self.group_hold = set()
        self.starve = [0] * CLASSES
        self.turn = 0
        self.class_rank = [0] * CLASSES
        self.group_winner = None        # P0 result: (index, key)
        self.class_ready = set()
        self.pick = None                # P2
        self.pick_was_valid = False
        self.read_last = False
        self.landing = None             # P3
        self.port = None
        self.slot_free = None           # F+1: Port of the taken command
        self.write_buffer = []          # entry indices, oldest first


class Model:
    def __init__(self, depth=64):
        self.depth = depth
        self.coverage = Counter(dict.fromkeys(COVERAGE_CASES, 0))
        self.reset()

    def reset(self):
        self.ready = False
        self.t1 = None
        self.rsp = None
        self.gnt = [None, None]
        self.occ = [[0] * CLASSES for _ in range(2)]
        self.held = [[0] * CLASSES for _ in range(2)]
        self.free = [self.depth, self.depth]
        self.granted = set()
        self.owed_tags = set()
        self.lists = [[RetryList() for _ in range(CLASSES)] for _ in range(2)]
        self.grant_pointer = [0, 0]
        self.stamp = 0
        self.prescale = 0
        self.stamp_run = False
        self.backs = [BackEnd(self.depth), BackEnd(self.depth)]
        self.accept_count = 0
        self.retry_count = 0

    def owed(self, number, klass):
        return len(self.lists[number][klass].entries)

    # GRANT CHOICE

    def grant_order_key(self, number, klass, prio, shift):
        waiting = self.lists[number][klass]
        if waiting.head_time >> shift[klass] >= CAP_LEVEL:
            return (1, -((klass - self.grant_pointer[number]) % CLASSES), 0, 0)
        aged = prio[klass] + (waiting.wait >> shift[klass])
        return (0, aged, waiting.wait, -klass)

    def choose_grant(self, number, inputs):
        keys = {}
        for klass in range(CLASSES):
            if not self.lists[number][klass].entries:
                continue
            if self.occ[number][klass] >= inputs.resv[number][klass] or self.free[number] < 1:
                continue
            keys[klass] = self.grant_order_key(number, klass, inputs.prio, inputs.shift)
        if len(keys) > 1:
            self.coverage["grant among lists"] += 1
            self.coverage["grant with a capped list"] += any(key[0] for key in keys.values())
            self.coverage["grant with an aged term above 15"] += any(
                not key[0] and key[1] - inputs.prio[klass] > 15 for klass, key in keys.items())
        return max(keys, key=keys.get) if keys else None

    # CLASS RANK OF THE PICKER

    def class_rank(self, back, prio, shift):
        def order(klass):
            boost = back.starve[klass] >> shift[klass]
            if boost >= CAP_LEVEL:
                return (1, -((klass - back.turn) % CLASSES))
            return (0, prio[klass] + boost, -klass)
        ranked = sorted(range(CLASSES), key=order)
        rank = [0] * CLASSES
        for position, klass in enumerate(ranked):
            rank[klass] = position
        return rank

    def pick_key(self, back, index):
        entry = back.entries[index]
        urgent = entry.age == AGE_LIMIT
        return (back.class_rank[entry.header.klass], urgent, entry.row_hit, entry.age)

    def pick_winner(self, back, candidates):
        """The highest key, and the lowest index on a full tie."""
        winner = None
        for index in sorted(candidates):
            key = self.pick_key(back, index)
            if winner is None or key > winner[1]:
                winner = (index, key)
        return winner

    # ONE CYCLE

    def step(self, inputs):
        outputs = Outputs(self.ready, self.rsp, list(self.gnt),
                          [back.port.command if back.port else None for back in self.backs])
        if inputs.reset:
            self.reset()
            return outputs

        taken = inputs.taken if inputs.taken is not None else (inputs.req_valid and self.ready)
        outputs.taken = taken
        stamp_runs = self.stamp_run or self.ready
        tick = stamp_runs and self.prescale == STAMP_PERIOD - 1
        stamp_next = (self.stamp + tick) % 256
        releases = [back.release for back in self.backs]

        # grant first, from registered state
        grants = [self.choose_grant(number, inputs) for number in range(2)]

        # admission of the header in T1
        header = self.t1
        accepted = False
        push = None
        if header is not None:
            accepted, push = self.admit(header, grants, inputs, outputs)

        # count updates of the grants and freed slots
        for number in range(2):
            klass = grants[number]
            if klass is not None:
                self.occ[number][klass] += 1
                self.held[number][klass] += 1
                self.free[number] -= 1
            if releases[number] is not None:
                self.occ[number][releases[number][0]] -= 1
                self.free[number] += 1

        # retry lists, head wait and head time
        for number in range(2):
            self.gnt[number] = None
            for klass in range(CLASSES):
                waiting = self.lists[number][klass]
                was_empty = not waiting.entries
                popped = grants[number] == klass
                saturated = waiting.wait == COUNTER_LIMIT
                if popped:
                    tag = waiting.entries.popleft()[0]
                    self.owed_tags.discard(tag)
                    self.granted.add(tag)
                    self.gnt[number] = (tag, klass)
                if push == (number, klass):
                    waiting.entries.append((header.tag, self.stamp))
                    self.owed_tags.add(header.tag)
                if popped and saturated and waiting.entries:
                    self.coverage["head after a saturated wait"] += 1
                if not waiting.entries:
                    waiting.wait = 0
                elif (popped and not saturated) or was_empty:
                    waiting.wait = (stamp_next - waiting.entries[0][1]) % 256
                elif tick:
                    waiting.wait = min(COUNTER_LIMIT, waiting.wait + 1)
                if popped or was_empty:
                    waiting.head_time = 0
                elif tick:
                    waiting.head_time = min(COUNTER_LIMIT, waiting.head_time + 1)
            if grants[number] is not None:
                self.grant_pointer[number] = (grants[number] + 1) % CLASSES

        # request-ready count, from the state at the start of the cycle. The header
        # in T1 counts whether or not it is accepted (Specification of POTHOLE-MCS,
        # section "Header store").
        counts = [len(back.write_buffer) + (back.t3 is not None) + (back.t2 is not None)
                  for back in self.backs]
        if header is not None:
            counts[header.sub] += 1
        if taken:
            counts[inputs.req_header.sub] += 1

        # back ends
        for number in range(2):
            self.step_back(number, inputs, outputs)
            self.backs[number].t2 = header if accepted and header.sub == number else None

        # stamp and port registers
        self.stamp_run = stamp_runs
        self.prescale = (self.prescale + stamp_runs) % STAMP_PERIOD
        self.stamp = stamp_next
        self.rsp = (header.tag, 0 if accepted else 1) if header is not None else None
        self.t1 = inputs.req_header if taken else None
        self.ready = (inputs.cfg_valid and not inputs.bist_mode
                      and all(count <= READY_LIMIT for count in counts))
        return outputs

    def tag_busy(self, tag):
        """One copy of a tag waits in the lists, and none while its grant is on record."""
        return tag in self.owed_tags or tag in self.granted

    def admit(self, header, grants, inputs, outputs):
        number, klass, tag = header.sub, header.klass, header.tag
        recorded = tag in self.granted
        resend = header.token and recorded and self.held[number][klass] > 0
        room = (self.occ[number][klass] < inputs.resv[number][klass]
                and self.owed(number, klass) == 0
                and self.free[number] - (grants[number] is not None) >= 1)
        accept_new = not resend and room
        accepted = resend or accept_new
        stale = header.token and not resend
        push = None
        if not accepted:
            if self.tag_busy(tag):
                self.coverage["refusal not logged"] += 1
                stale = True
            elif self.owed(number, klass) >= LIST_CAPACITY:
                outputs.errors.append(f"list_overflow{number}")
            else:
                push = (number, klass)
        if stale:
            outputs.errors.append(f"stale_token{number}")
        if header.token and recorded:
            self.granted.discard(tag)
        if resend:
            self.held[number][klass] -= 1
        elif accept_new:
            self.occ[number][klass] += 1
            self.free[number] -= 1
        self.accept_count += accepted
        self.retry_count += not accepted
        return accepted, push

    def step_back(self, number, inputs, outputs):
        back = self.backs[number]

        # P1: the pick commits only while P2 is empty, so picks are two cycles apart
        commit = back.group_winner if back.pick is None else None
        if commit is not None:
            self.coverage["pick"] += 1
            self.coverage["pick with two or more classes ready"] += len(back.class_ready) > 1
            self.coverage["pick of an urgent entry"] += commit[1][1]
            self.coverage["pick of a row hit"] += commit[1][2]
            self.coverage["pick with a capped class"] += any(
                back.starve[klass] >> inputs.shift[klass] >= CAP_LEVEL for klass in range(CLASSES))

        # command port
        taken = back.port is not None and inputs.cmd_ready[number]
        outputs.cmd_taken[number] = taken
        advance = back.pick is not None and (back.port is None or inputs.cmd_ready[number])

        # P0: keys of the ready entries, with the bank group of the pick in P2 masked
        candidates = [index for index in back.ready_early
                      if not (back.pick is not None and back.entries[index].header.bank_group == back.pick.group)]
        winner = self.pick_winner(back, candidates)
        class_ready = {back.entries[index].header.klass for index in candidates}

        # ready bits a cycle ahead of P0
        written = back.t3
        ready_next = set()
        for index, entry in back.entries.items():
            if entry.waiting and (written is None or written[1] != index):
                bank = entry.header.bank
                if (back.bank_ready >> bank) & 1 and (bank >> 2) not in back.group_hold:
                    ready_next.add(index)
        if written is not None:
            bank = written[0].bank
            if (back.bank_ready >> bank) & 1 and (bank >> 2) not in back.group_hold:
                ready_next.add(written[1])

        rank_next = self.class_rank(back, inputs.prio, inputs.shift)

        # header store port and write buffer
        read = back.pick is not None and not back.pick_was_valid
        buffered = list(back.write_buffer)
        last_pick = back.pick or back.landing
        forwarded = back.read_last and last_pick is not None and last_pick.index in buffered
        remaining = list(buffered)
        if forwarded:
            remaining.remove(last_pick.index)
        if not read and buffered and buffered[0] in remaining:
            remaining.pop(0)
        if written is not None and (read or buffered):
            remaining.append(written[1])

        # row events from the input register
        event = back.event
        if written is not None:
            header = written[0]
            if event.valid and (event.all or event.bank == header.bank):
                write_hit = event.act and not event.all and event.row == header.row
            else:
                write_hit = back.open_rows[header.bank] == header.row
        if event.valid:
            for entry in back.entries.values():
                if event.all or entry.header.bank == event.bank:
                    entry.row_hit = event.act and not event.all and entry.header.row == event.row
            if event.all:
                back.open_rows = [None] * BANKS
            else:
                back.open_rows[event.bank] = event.row if event.act else None

        # entry write at T3, ages of the others
        if written is not None:
            for entry in back.entries.values():
                entry.age = min(AGE_LIMIT, entry.age + 1)
            back.entries[written[1]] = Entry(written[0], 0, write_hit, True)

        # P2 clears the waiting flag of its entry
        if back.pick is not None:
            back.entries[back.pick.index].waiting = False

        # P3 and the port register
        slot_free = back.port if taken else None
        if back.landing is not None:
            entry = back.entries[back.landing.index]
            back.port = Port(make_command(entry.header, back.landing.row_hit), back.landing.index,
                             entry.header.klass, entry.header.bank_group)
        elif taken:
            back.port = None

        # group holds, starve counts and turn
        if back.slot_free is not None:
            back.group_hold.discard(back.slot_free.group)
        if commit is not None:
            index = commit[0]
            klass = back.entries[index].header.klass
            back.group_hold.add(back.entries[index].header.bank_group)
            for other in range(CLASSES):
                if other == klass:
                    back.starve[other] = 0
                elif other in back.class_ready:
                    back.starve[other] = min(STARVE_LIMIT, back.starve[other] + 1)
            back.turn = (klass + 1) % CLASSES

        # index allocation at T2, slot free at F+2
        back.t3 = None
        if back.t2 is not None:
            index = min(back.free_vector)
            back.free_vector.discard(index)
            back.t3 = (back.t2, index)
        if back.release is not None:
            back.free_vector.add(back.release[1])
        back.release = (back.slot_free.klass, back.slot_free.index) if back.slot_free is not None else None
        back.slot_free = slot_free

        # pipeline registers
        back.landing = back.pick if advance else None
        back.pick_was_valid = back.pick is not None
        back.read_last = read
        if commit is not None:
            index = commit[0]
            back.pick = Pick(index, back.entries[index].header.bank_group, commit[1][2])
        elif advance:
            back.pick = None
        back.write_buffer = remaining
        back.group_winner = winner
        back.class_ready = class_ready
        back.ready_early = ready_next
        back.class_rank = rank_next
        back.bank_ready = inputs.bank_ready[number]
        back.event = inputs.events[number]

    def counts_text(self):
        lines = []
        for number in range(2):
            owed = [self.owed(number, klass) for klass in range(CLASSES)]
            lines.append(f"end s{number} occ={','.join(map(str, self.occ[number]))} "
                         f"held={','.join(map(str, self.held[number]))} "
                         f"owed={','.join(map(str, owed))} free={self.free[number]}")
        lines.append(f"end accept={self.accept_count} retry={self.retry_count}")
        return lines


# STIMULUS RUN

def command_text(command):
    def bits(low, width):
        return (command >> low) & ((1 << width) - 1)
    return (f"tag=0x{bits(38, 8):02x} class={bits(47, 2)} bank={bits(4, 5)} "
            f"row={bits(9, 18)} col={bits(27, 11)} hit={bits(46, 1)} raw=0x{command:018x}")


def run_stimulus(directives, last_cycle, depth):
    model = Model(depth)
    model.ready = True
    inputs = Inputs()
    offers = deque()
    output = []

    def emit(cycle, kind, text):
        output.append((cycle, EVENT_ORDER[kind], kind, text))

    shown_ready = None
    for cycle in range(last_cycle + 1):
        inputs.events = [Event(), Event()]
        for name, args in directives.get(cycle, []):
            if name == "resv":
                inputs.resv[args[0]] = list(args[1:])
            elif name == "prio":
                inputs.prio = list(args)
            elif name == "shift":
                inputs.shift = list(args)
            elif name == "bank_ready":
                inputs.bank_ready[args[0]] = args[1]
            elif name == "cmd_ready":
                inputs.cmd_ready[args[0]] = bool(args[1])
            elif name == "event":
                kind, values = args[1], args[2]
                inputs.events[args[0]] = Event(True, kind == "act", kind == "all",
                                               values.get("bank", 0), values.get("row", 0))
            elif name == "req":
                offers.append(Header(make_header(args)))
        inputs.req_valid = bool(offers)
        inputs.req_header = offers[0] if offers else None
        result = model.step(inputs)
        if result.ready != shown_ready:
            emit(cycle, "ready", str(int(result.ready)))
            shown_ready = result.ready
        if result.taken:
            offers.popleft()
        if result.rsp is not None:
            emit(cycle, "rsp", f"tag=0x{result.rsp[0]:02x} retry={result.rsp[1]}")
        for number in range(2):
            if result.gnt[number] is not None:
                tag, klass = result.gnt[number]
                emit(cycle, f"gnt{number}", f"tag=0x{tag:02x} class={klass}")
            if result.cmd_taken[number]:
                emit(cycle, f"cmd{number}", command_text(result.cmd[number]))
        for error in result.errors:
            emit(cycle, "error", error)
    lines = [f"{cycle} {kind} {text}" for cycle, _, kind, text in sorted(output)]
    return lines + model.counts_text()


# STIMULUS FILE

REQUEST_FIELDS = {"sub": 1, "class": 3, "tag": 255, "bank": 31, "row": 0x3FFFF, "token": 1,
                  "col": 0x7FF, "op": 15, "src": 255, "side": 0x7FFF}


def parse_number(text, limit, line_number):
    try:
        value = int(text, 0)
    except ValueError:
        raise StimulusError(f"line {line_number}: '{text}' is not a number")
    if not 0 <= value <= limit:
        raise StimulusError(f"line {line_number}: {value} is outside 0 to {limit}")
    return value


def keywords(words, allowed, line_number):
    values = {}
    for word in words:
        if "=" not in word:
            raise StimulusError(f"line {line_number}: '{word}' is not key=value")
        key, text = word.split("=", 1)
        if key not in allowed:
            raise StimulusError(f"line {line_number}: unknown field '{key}'")
        values[key] = parse_number(text, allowed[key], line_number)
    return values


def parse(lines):
    directives = {}
    last_cycle = None
    depth = 64
    previous = 0
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 2:
            raise StimulusError(f"line {line_number}: expected '<cycle> <directive>'")
        cycle = parse_number(words[0], 1 << 20, line_number)
        if cycle < previous:
            raise StimulusError(f"line {line_number}: cycle {cycle} is before cycle {previous}")
        previous = cycle
        name, rest = words[1], words[2:]
        if name == "depth":
            if cycle != 0 or len(rest) != 1:
                raise StimulusError(f"line {line_number}: depth takes one value at cycle 0")
            depth = parse_number(rest[0], 64, line_number)
            if depth < 48:
                raise StimulusError(f"line {line_number}: depth must be 48 to 64")
            continue
        if name == "run":
            if rest:
                raise StimulusError(f"line {line_number}: run takes no arguments")
            last_cycle = cycle
            continue
        if name == "resv":
            if len(rest) != 5:
                raise StimulusError(f"line {line_number}: resv takes a subchannel and four values")
            args = [parse_number(rest[0], 1, line_number)] + [parse_number(w, 127, line_number) for w in rest[1:]]
        elif name in ("prio", "shift"):
            if len(rest) != 4:
                raise StimulusError(f"line {line_number}: {name} takes four values")
            limit = 15 if name == "prio" else 3
            args = [parse_number(w, limit, line_number) for w in rest]
        elif name in ("bank_ready", "cmd_ready"):
            if len(rest) != 2:
                raise StimulusError(f"line {line_number}: {name} takes a subchannel and a value")
            limit = 0xFFFFFFFF if name == "bank_ready" else 1
            args = [parse_number(rest[0], 1, line_number), parse_number(rest[1], limit, line_number)]
        elif name == "event":
            if len(rest) < 2 or rest[1] not in ("act", "pre", "all"):
                raise StimulusError(f"line {line_number}: event takes a subchannel and act, pre or all")
            allowed = {"act": {"bank": 31, "row": 0x3FFFF}, "pre": {"bank": 31}, "all": {}}[rest[1]]
            values = keywords(rest[2:], allowed, line_number)
            if set(values) != set(allowed):
                raise StimulusError(f"line {line_number}: event {rest[1]} needs {sorted(allowed)}")
            args = [parse_number(rest[0], 1, line_number), rest[1], values]
        elif name == "req":
            values = keywords(rest, REQUEST_FIELDS, line_number)
            for key in ("sub", "class", "tag"):
                if key not in values:
                    raise StimulusError(f"line {line_number}: req needs {key}=")
            args = {key: 0 for key in REQUEST_FIELDS}
            args.update(values)
        else:
            raise StimulusError(f"line {line_number}: unknown directive '{name}'")
        directives.setdefault(cycle, []).append((name, args))
    if last_cycle is None:
        raise StimulusError("no run line")
    return directives, last_cycle, depth


def main(argv):
    if len(argv) != 2:
        sys.stderr.write(__doc__)
        return 2
    try:
        with open(argv[1]) as stimulus:
            directives, last_cycle, depth = parse(stimulus)
    except (OSError, StimulusError) as error:
        sys.stderr.write(f"{argv[1]}: {error}\n")
        return 2
    for line in run_stimulus(directives, last_cycle, depth):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
