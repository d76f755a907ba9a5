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
counts for that cycle's decisions. A request is offered from its cycle on, in
file order, and held until it is taken. Defaults are the register reset
values, every bank ready and both command ports ready.

The output has one line per port event, "<cycle> <event> <fields>", in cycle
order: ready changes, responses (rsp), grants (gnt0, gnt1), commands at the
cycle they are taken (cmd0, cmd1) and error events at their decision cycle,
then the counts of each subchannel after the last cycle.
"""

import sys
from collections import deque
from dataclasses import dataclass, field

CLASSES = 4
BANKS = 32
LIST_CAPACITY = 512
AGE_LIMIT = 127
STARVE_LIMIT = 255
WAIT_LIMIT = 15
READY_LIMIT = 3
STAMP_PERIOD = 16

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


@dataclass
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


# STATE

@dataclass
class Entry:
    header: Header
    age: int = 0
    row_hit: bool = False
    in_flight: bool = False


@dataclass
class Pick:
    index: int
    ready_classes: set
    row_hit: bool


@dataclass
class Subchannel:
    depth: int
    resv: list = field(default_factory=lambda: [16] * CLASSES)
    occ: list = field(default_factory=lambda: [0] * CLASSES)
    held: list = field(default_factory=lambda: [0] * CLASSES)
    lists: list = field(default_factory=lambda: [deque() for _ in range(CLASSES)])
    free: int = 0
    free_vector: set = field(default_factory=set)
    releases: list = field(default_factory=list)
    entries: dict = field(default_factory=dict)
    open_rows: list = field(default_factory=lambda: [None] * BANKS)
    holds: dict = field(default_factory=dict)
    starve: list = field(default_factory=lambda: [0] * CLASSES)
    rank: list = field(default_factory=lambda: [0] * CLASSES)
    last_start: int = -2
    p1: Pick = None
    p2: Pick = None
    p3: Pick = None
    port: tuple = None
    stalled: bool = False
    write_buffer: deque = field(default_factory=deque)
    t2: Header = None
    t3: tuple = None
    bank_ready: dict = field(default_factory=dict)
    events: dict = field(default_factory=dict)
    cmd_ready: int = 1

    def __post_init__(self):
        self.free = self.depth
        self.free_vector = set(range(self.depth))


class Model:
    def __init__(self, directives, last_cycle, depth):
        self.directives = directives
        self.last_cycle = last_cycle
        self.prio = [12, 8, 4, 0]
        self.shift = [2, 2, 2, 2]
        self.subs = [Subchannel(depth), Subchannel(depth)]
        for sub in self.subs:
            sub.bank_ready[0] = 0xFFFFFFFF
            sub.rank = self.class_rank(sub)
        self.granted = set()
        self.offers = deque()
        self.t1 = None
        self.ready = 1
        self.output = []
        self.accept_count = 0
        self.retry_count = 0

    def emit(self, cycle, kind, text):
        self.output.append((cycle, EVENT_ORDER[kind], kind, text))

    # STIMULUS

    def apply_directives(self, cycle):
        for name, args in self.directives.get(cycle, []):
            if name == "resv":
                self.subs[args[0]].resv = list(args[1:])
            elif name == "prio":
                self.prio = list(args)
            elif name == "shift":
                self.shift = list(args)
            elif name == "bank_ready":
                self.subs[args[0]].bank_ready[cycle] = args[1]
            elif name == "cmd_ready":
                self.subs[args[0]].cmd_ready = args[1]
            elif name == "event":
                self.subs[args[0]].events[cycle] = (args[1], args[2])
            elif name == "req":
                self.offers.append((cycle, Header(make_header(args))))

    def bank_ready_at(self, sub, cycle):
        known = [c for c in sub.bank_ready if c <= max(cycle, 0)]
        return sub.bank_ready[max(known)]

    # GRANT AND ADMISSION

    def stamp(self, cycle):
        return (cycle // STAMP_PERIOD) % 256

    def decide_grant(self, cycle, number):
        sub = self.subs[number]
        best = None
        for klass in range(CLASSES):
            waiting = sub.lists[klass]
            if not waiting or sub.occ[klass] >= sub.resv[klass] or sub.free < 1:
                continue
            wait = (self.stamp(cycle) - waiting[0][1]) % 256
            aged = self.prio[klass] + min(WAIT_LIMIT, wait >> self.shift[klass])
            key = (aged, wait, -klass)
            if best is None or key > best[0]:
                best = (key, klass)
        if best is None:
            return 0
        klass = best[1]
        tag, _ = sub.lists[klass].popleft()
        sub.occ[klass] += 1
        sub.held[klass] += 1
        sub.free -= 1
        self.granted.add(tag)
        self.emit(cycle + 1, f"gnt{number}", f"tag=0x{tag:02x} class={klass}")
        return 1

    def admit(self, cycle, header, grants):
        number = header.sub
        sub = self.subs[number]
        klass = header.klass
        tag = header.tag
        accepted = False
        if header.token and tag in self.granted and sub.held[klass] > 0:
            sub.held[klass] -= 1
            self.granted.discard(tag)
            accepted = True
        else:
            if header.token:
                self.emit(cycle, "error", f"stale_token{number}")
                self.granted.discard(tag)
            room = sub.free - grants[number] >= 1
            if sub.occ[klass] < sub.resv[klass] and not sub.lists[klass] and room:
                sub.occ[klass] += 1
                sub.free -= 1
                accepted = True
            elif len(sub.lists[klass]) >= LIST_CAPACITY:
                self.emit(cycle, "error", f"list_overflow{number}")
            else:
                sub.lists[klass].append((tag, self.stamp(cycle)))
        if accepted:
            self.accept_count += 1
        else:
            self.retry_count += 1
        self.emit(cycle + 1, "rsp", f"tag=0x{tag:02x} retry={0 if accepted else 1}")
        return accepted

    # PICKER

    def class_rank(self, sub):
        values = [self.prio[c] + min(WAIT_LIMIT, sub.starve[c] >> self.shift[c]) for c in range(CLASSES)]
        order = sorted(range(CLASSES), key=lambda c: (-values[c], c))
        rank = [0] * CLASSES
        for position, klass in enumerate(order):
            rank[klass] = CLASSES - 1 - position
        return rank

    def group_held(self, sub, group, cycle):
        if group not in sub.holds:
            return False
        release = sub.holds[group]
        return release is None or cycle < release

    def start_pick(self, sub, cycle):
        if sub.last_start == cycle - 1 or sub.stalled:
            return None
        bank_ready = self.bank_ready_at(sub, cycle - 2)
        best = None
        ready_classes = set()
        for index, entry in sub.entries.items():
            header = entry.header
            if entry.in_flight:
                continue
            if not (bank_ready >> header.bank) & 1:
                continue
            if self.group_held(sub, header.bank_group, cycle):
                continue
            ready_classes.add(header.klass)
            urgent = entry.age == AGE_LIMIT
            key = (sub.rank[header.klass], urgent, entry.row_hit, entry.age, -index)
            if best is None or key > best[0]:
                best = (key, index)
        if best is None:
            return None
        sub.last_start = cycle
        entry = sub.entries[best[1]]
        return Pick(best[1], ready_classes, entry.row_hit)

    def commit_pick(self, sub, pick):
        entry = sub.entries[pick.index]
        entry.in_flight = True
        sub.holds[entry.header.bank_group] = None
        winner = entry.header.klass
        for klass in pick.ready_classes:
            if klass != winner:
                sub.starve[klass] = min(STARVE_LIMIT, sub.starve[klass] + 1)
        sub.starve[winner] = 0
        return pick

    # ONE CYCLE

    def step_back(self, cycle, number):
        sub = self.subs[number]

        # picker stages
        started = self.start_pick(sub, cycle)
        rank_next = self.class_rank(sub)
        committed = self.commit_pick(sub, sub.p1) if sub.p1 is not None else None
        read_now = sub.p2 is not None

        # command port
        taken = False
        if sub.port is not None and sub.cmd_ready:
            index, header, command = sub.port
            self.emit(cycle, f"cmd{number}", self.command_text(header, command))
            sub.releases.append((cycle + 3, header.klass, index))
            sub.holds[header.bank_group] = cycle + 3
            del sub.entries[index]
            sub.port = None
            taken = True
        sub.stalled = sub.port is not None and not taken

        # a pick that meets a stalled port returns to the candidates
        if sub.p3 is not None:
            entry = sub.entries[sub.p3.index]
            if sub.port is None:
                sub.port = (sub.p3.index, entry.header, make_command(entry.header, sub.p3.row_hit))
            else:
                entry.in_flight = False
                sub.holds[entry.header.bank_group] = cycle + 1

        # header store port
        arriving = sub.t3[0] if sub.t3 is not None else None
        if read_now:
            if arriving is not None:
                sub.write_buffer.append(arriving)
        elif sub.write_buffer:
            sub.write_buffer.popleft()
            if arriving is not None:
                sub.write_buffer.append(arriving)

        # row events from two cycles back
        event = sub.events.get(cycle - 2)
        if event is not None:
            self.apply_event(sub, event)

        # entry write at T3
        if sub.t3 is not None:
            header, index = sub.t3
            for entry in sub.entries.values():
                entry.age = min(AGE_LIMIT, entry.age + 1)
            hit = sub.open_rows[header.bank] == header.row
            sub.entries[index] = Entry(header, 0, hit)

        # index allocation at T2
        sub.t3 = None
        if sub.t2 is not None:
            index = min(sub.free_vector)
            sub.free_vector.discard(index)
            sub.t3 = (sub.t2, index)

        sub.p3 = sub.p2
        sub.p2 = committed
        sub.p1 = started
        sub.rank = rank_next

    def apply_event(self, sub, event):
        kind = event[0]
        if kind == "all":
            sub.open_rows = [None] * BANKS
            for entry in sub.entries.values():
                entry.row_hit = False
            return
        bank = event[1]["bank"]
        row = event[1]["row"] if kind == "act" else None
        sub.open_rows[bank] = row
        for entry in sub.entries.values():
            if entry.header.bank == bank:
                entry.row_hit = row is not None and entry.header.row == row

    def command_text(self, header, command):
        hit = (command >> 46) & 1
        return (f"tag=0x{header.tag:02x} class={header.klass} bank={header.bank} "
                f"row={header.row} col={header.column} hit={hit} raw=0x{command:018x}")

    def pending(self, number):
        sub = self.subs[number]
        count = len(sub.write_buffer)
        count += 1 if sub.t3 is not None else 0
        count += 1 if sub.t2 is not None else 0
        return count

    def release_slots(self, cycle, sub):
        for when, klass, index in sub.releases:
            if when == cycle:
                sub.occ[klass] -= 1
                sub.free += 1
                sub.free_vector.add(index)
        sub.releases = [release for release in sub.releases if release[0] != cycle]

    def step(self, cycle):
        self.apply_directives(cycle)

        # ready count from the state at the start of the cycle
        counts = [self.pending(number) for number in range(2)]
        if self.t1 is not None:
            counts[self.t1.sub] += 1

        # admission loop, grant first
        grants = [0, 0]
        for number in range(2):
            self.release_slots(cycle, self.subs[number])
            grants[number] = self.decide_grant(cycle, number)
        admitted = [None, None]
        if self.t1 is not None:
            if self.admit(cycle, self.t1, grants):
                admitted[self.t1.sub] = self.t1

        # back ends
        for number in range(2):
            self.step_back(cycle, number)
            self.subs[number].t2 = admitted[number]

        # port handshake
        taken = None
        if self.ready and self.offers and self.offers[0][0] <= cycle:
            taken = self.offers.popleft()[1]
            counts[taken.sub] += 1
        self.t1 = taken

        ready_next = 1 if all(count <= READY_LIMIT for count in counts) else 0
        if ready_next != self.ready:
            self.emit(cycle + 1, "ready", str(ready_next))
        self.ready = ready_next

    def run(self):
        self.emit(0, "ready", "1")
        for cycle in range(self.last_cycle + 1):
            self.step(cycle)
        lines = []
        for cycle, _, kind, text in sorted(self.output):
            if cycle <= self.last_cycle:
                lines.append(f"{cycle} {kind} {text}")
        for number, sub in enumerate(self.subs):
            owed = [len(waiting) for waiting in sub.lists]
            lines.append(f"end s{number} occ={','.join(map(str, sub.occ))} "
                         f"held={','.join(map(str, sub.held))} "
                         f"owed={','.join(map(str, owed))} free={sub.free}")
        lines.append(f"end accept={self.accept_count} retry={self.retry_count}")
        return lines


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
    for line in Model(directives, last_cycle, depth).run():
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
