#!/usr/bin/env python3
import re
import sys
from pathlib import Path

UNITS = 1000
GROWTH_CELLS = 3000
SKIPPED_FLOPS = 149
ADDED_FLOPS = 50


class Fault(Exception):
    pass


# DEF TEXT

class Layout:
    def __init__(self, text):
        self.text = text

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", self.text, re.M | re.S)
        if not match:
            raise Fault(f"no {name} section")
        return match

    def statements(self, name):
        return re.findall(r"^ *- .*? ;$", self.section(name).group(1), re.M | re.S)

    def set_statements(self, name, statements):
        match = self.section(name)
        body = "".join(s + "\n" for s in statements)
        self.text = self.text[:match.start()] + f"{name} {len(statements)} ;\n{body}END {name}\n" + self.text[match.end():]

    def sub(self, pattern, replacement, flags=re.M):
        self.text, count = re.subn(pattern, replacement, self.text, count=1, flags=flags)
        if count != 1:
            raise Fault(f"nothing matches {pattern}")

    def component(self, name):
        match = re.search(rf"^ *- {re.escape(name)} (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$",
                          self.text, re.M)
        if not match:
            raise Fault(f"no placed component {name}")
        return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)

    def move(self, name, dx=0, dy=0):
        master, x, y, orient = self.component(name)
        self.sub(rf"^( *- {re.escape(name)} {master} .*?\+ (?:PLACED|FIXED)) \( {x} {y} \) {orient} ;$",
                 rf"\1 ( {x + dx} {y + dy} ) {orient} ;")

    def add_components(self, lines):
        self.set_statements("COMPONENTS", self.statements("COMPONENTS") + lines)

    def pin(self, name):
        match = re.search(rf"^ *- {re.escape(name)} \+ NET .*? ;$", self.text, re.M | re.S)
        if not match:
            raise Fault(f"no pin {name}")
        return match

    def edit_pin(self, name, pattern, replacement):
        statement = self.pin(name)
        changed, count = re.subn(pattern, replacement, statement.group(0))
        if count != 1:
            raise Fault(f"pin {name} has no {pattern}")
        self.text = self.text[:statement.start()] + changed + self.text[statement.end():]


class Nets:
    def __init__(self, layout):
        self.layout = layout
        self.order = []
        self.connections = {}
        self.rest = {}
        for statement in layout.statements("NETS"):
            name = statement.split()[1]
            parts = re.split(r"\s\+\s", statement, maxsplit=1)
            self.order.append(name)
            self.connections[name] = re.findall(r"\( (\S+) (\S+) \)", parts[0])
            self.rest[name] = parts[1].strip() if len(parts) == 2 else ""
        self.index()

    def index(self):
        self.net_of = {c: n for n, cs in self.connections.items() for c in cs}

    def remove(self, net, connection):
        if connection not in self.connections[net]:
            raise Fault(f"{connection} is not on {net}")
        self.connections[net].remove(connection)

    def add(self, net, connection):
        if net not in self.connections:
            self.order.append(net)
            self.connections[net] = []
        self.connections[net].append(connection)

    def write(self):
        statements = []
        for name in self.order:
            pins = " ".join(f"( {owner} {pin} )" for owner, pin in self.connections[name])
            tail = f" + {self.rest[name]}" if self.rest.get(name) else " ;"
            statements.append(f"    - {name} {pins}{tail}")
        self.layout.set_statements("NETS", statements)


def masters_of(layout):
    return {s.split()[1]: s.split()[2] for s in layout.statements("COMPONENTS")}


# SCAN CHAINS

def scan_step(nets, masters, net, index, depth=0):
    connections = nets.connections.get(net, [])
    if ("PIN", f"scan_out[{index}]") in connections:
        return ("end", None, net)
    for owner, pin in connections:
        if pin == "SI":
            return ("flop", owner, net)
    for owner, pin in connections:
        if pin == "D" and masters.get(owner, "").startswith("DLL"):
            return ("latch", owner, net)
    if depth < 4:
        for owner, pin in connections:
            if pin == "A" and re.match(r"(BUF|HB)", masters.get(owner, "")):
                step = scan_step(nets, masters, nets.net_of.get((owner, "Y")), index, depth + 1)
                if step:
                    return step
    return None


# Each step is a flop or latch of the chain with the net that feeds its
# scan input.
def chain(nets, masters, index):
    net = nets.net_of.get(("PIN", f"scan_in[{index}]"))
    steps = []
    for _ in range(4000):
        step = scan_step(nets, masters, net, index)
        if step is None:
            raise Fault(f"chain {index} cannot be followed past {len(steps)} steps")
        kind, owner, feed = step
        if kind == "end":
            return steps
        steps.append(step)
        net = nets.net_of.get((owner, "Q" if kind == "latch" else "QN"))
    raise Fault(f"chain {index} does not end")


def flops_of(steps):
    return [s for s in steps if s[0] == "flop"]


# FAULTS ON THE FLOORPLAN AND SETTINGS

def outline_aspect(layout):
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", layout.text, re.M)
    if not match:
        raise Fault("no DIEAREA from the origin")
    width, height = int(match.group(1)), int(match.group(2))
    layout.sub(r"^DIEAREA .*$", f"DIEAREA ( 0 0 ) ( {width + width // 5} {height} ) ;")


def outline_rows(layout):
    layout.text, count = re.subn(r"^ROW .*\n", "", layout.text, flags=re.M)
    if not count:
        raise Fault("no rows")


def views(layout):
    layout.sub(r"^( *- u_admit\S+ )(\S+)_ASAP7_75t_L ", r"\1\2_ASAP7_75t_X ")


def grow(layout):
    layout.add_components([f"    - fault_growth_{n} BUFx24_ASAP7_75t_L ;" for n in range(GROWTH_CELLS)])


def macro_count(layout):
    layout.sub(r"^ *- u_header_store_s1\.u_slice3\.u_macro fakeram7_64x28 .*\n", "")


def macro_unplaced(layout):
    layout.sub(r"^( *- u_header_store_s1\.u_slice3\.u_macro fakeram7_64x28) \+ FIXED \( -?\d+ -?\d+ \) \S+ ;$", r"\1 ;")


def macro_legality(layout):
    layout.move("u_retry_list_s0c0.u_sram.u_macro", dy=5 * UNITS)


def retry_flush(layout):
    layout.move("u_retry_list_s1c2.u_sram.u_macro", dy=-540)


def header_column(layout):
    layout.move("u_header_store_s1.u_slice3.u_macro", dy=540)


def mirror(layout):
    layout.move("u_retry_list_s0c1.u_sram.u_macro", dx=540)


def pin_channels(layout):
    layout.sub(r"^ *- PLACEMENT \+ SOFT RECT .* ;\n", "")
    layout.set_statements("BLOCKAGES", layout.statements("BLOCKAGES"))


def halo_row(layout):
    # Lengthens the row that ends at the halo west of the lowest slice of
    # header store 1 by 10 sites, so it reaches 0.54 um from the macro.
    _, x, y, _ = layout.component("u_header_store_s1.u_slice0.u_macro")
    for match in re.finditer(r"^(ROW \S+ \S+ (\d+) (\d+) \S+ DO )(\d+)( BY 1 STEP (\d+) 0 ;)$", layout.text, re.M):
        start, bottom, sites, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
        end = start + sites * step
        if bottom == y and x - 1500 < end <= x:
            layout.text = layout.text[:match.start()] + f"{match.group(1)}{sites + 10}{match.group(5)}" + layout.text[match.end():]
            return
    raise Fault("no row ends beside header store 1")


def pin_side(layout):
    layout.edit_pin("mesh_gnt0_valid", r"\+ FIXED \( (-?\d+) -?\d+ \) \S+ ;$", r"+ FIXED ( \1 42 ) N ;")


def pin_order(layout):
    # The two westmost pins of the north edge trade places.
    pins = re.findall(r"^ *- (\S+) \+ NET .*?\+ FIXED \( (-?\d+) (-?\d+) \) \S+ ;$", layout.section("PINS").group(1), re.M | re.S)
    top = max(int(y) for _, _, y in pins)
    north = sorted((int(x), name, y) for name, x, y in pins if int(y) == top)
    (first_x, first, y), (second_x, second, _) = north[:2]
    layout.edit_pin(first, rf"\+ FIXED \( {first_x} {y} \)", f"+ FIXED ( {second_x} {y} )")
    layout.edit_pin(second, rf"\+ FIXED \( {second_x} {y} \)", f"+ FIXED ( {first_x} {y} )")


def pin_layer(layout):
    layout.edit_pin("mesh_gnt0_valid", r"\+ LAYER M5 ", "+ LAYER M8 ")


def routing_layers(layout):
    layout.sub(r"^export MAX_ROUTING_LAYER = M7$", "export MAX_ROUTING_LAYER = M8")


# FAULTS ON THE PLACED LAYOUT

def channel_contents(layout):
    box = re.search(r"^ *- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;$", layout.text, re.M)
    if not box:
        raise Fault("no soft blockage")
    x = (int(box.group(1)) + int(box.group(3))) // 2 // 54 * 54
    y = (int(box.group(2)) + int(box.group(4))) // 2 // 270 * 270
    name = re.search(r"^ *- (\S+) AO21x1_ASAP7_75t_L \+ PLACED ", layout.text, re.M).group(1)
    _, old_x, old_y, _ = layout.component(name)
    layout.move(name, dx=x - old_x, dy=y - old_y)


def chain_cut(layout):
    nets = Nets(layout)
    port = ("PIN", "scan_out[3]")
    nets.remove(nets.net_of[port], port)
    nets.write()


def chain_imbalance(layout):
    nets = Nets(layout)
    flops = flops_of(chain(nets, masters_of(layout), 5))
    first, resumed = flops[100], flops[100 + SKIPPED_FLOPS]
    nets.remove(first[2], (first[1], "SI"))
    nets.remove(resumed[2], (resumed[1], "SI"))
    nets.add(first[2], (resumed[1], "SI"))
    nets.write()


def chain_long(layout):
    nets = Nets(layout)
    masters = masters_of(layout)
    added = []
    for index in range(16):
        flops = flops_of(chain(nets, masters, index))
        head, second = flops[0][1], flops[1]
        _, x, y, _ = layout.component(head)
        clock = nets.net_of[(head, "CLK")]
        nets.remove(second[2], (second[1], "SI"))
        feed = second[2]
        for number in range(ADDED_FLOPS):
            flop = f"fault_flop_{index}_{number}"
            added.append(f"    - {flop} SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
            nets.add(feed, (flop, "SI"))
            nets.add(clock, (flop, "CLK"))
            feed = f"fault_scan_{index}_{number}"
            nets.add(feed, (flop, "QN"))
            nets.rest[feed] = "USE SIGNAL ;"
        nets.add(feed, (second[1], "SI"))
        nets.index()
    nets.write()
    layout.add_components(added)


def chain_coverage(layout):
    _, x, y, _ = layout.component("u_retry_list_s0c0.u_sram.u_macro")
    layout.add_components([f"    - fault_loose_flop SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;"])


def lockup_missing(layout):
    nets = Nets(layout)
    latch = "scan_lockup_0_0"
    feed = nets.net_of[(latch, "D")]
    out = nets.net_of[(latch, "Q")]
    following = [c for c in nets.connections[out] if c[1] == "SI"]
    if len(following) != 1:
        raise Fault(f"{latch} does not feed one scan input")
    nets.remove(feed, (latch, "D"))
    nets.remove(out, following[0])
    nets.add(feed, following[0])
    nets.write()


def chain_end_sync(layout):
    # The first stage of the mc_rst_n synchronizer becomes the last flop of
    # its chain.
    nets = Nets(layout)
    masters = masters_of(layout)
    stage = "u_reset_sync.u_sync.sync_stage1$_DFF_P_"
    for index in range(16):
        steps = chain(nets, masters, index)
        names = [s[1] for s in steps]
        if stage not in names:
            continue
        after = steps[names.index(stage) + 1]
        port = ("PIN", f"scan_out[{index}]")
        nets.remove(nets.net_of[port], port)
        nets.remove(after[2], (after[1], "D" if after[0] == "latch" else "SI"))
        nets.add(after[2], port)
        nets.write()
        return
    raise Fault(f"{stage} is on no chain")


def slvt_share(layout):
    # Every second standard cell is swapped for its SLVT twin.
    section = layout.section("COMPONENTS")
    lines = section.group(1).split("\n")
    swapped = 0
    for number, line in enumerate(lines):
        match = re.match(r"^( *- \S+ )(?!TAPCELL|FILLER|DECAP)(\S+)_ASAP7_75t_L( .*)$", line)
        if match and number % 2:
            lines[number] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
            swapped += 1
    if not swapped:
        raise Fault("no LVT cell to swap")
    layout.text = layout.text[:section.start(1)] + "\n".join(lines) + layout.text[section.end(1):]


FAULTS = {
    "outline-aspect": outline_aspect,
    "outline-rows": outline_rows,
    "views": views,
    "grow": grow,
    "macro-count": macro_count,
    "macro-unplaced": macro_unplaced,
    "macro-legality": macro_legality,
    "retry-flush": retry_flush,
    "header-column": header_column,
    "mirror": mirror,
    "pin-channels": pin_channels,
    "halo-row": halo_row,
    "pin-side": pin_side,
    "pin-order": pin_order,
    "pin-layer": pin_layer,
    "routing-layers": routing_layers,
    "channel-contents": channel_contents,
    "chain-cut": chain_cut,
    "chain-imbalance": chain_imbalance,
    "chain-long": chain_long,
    "chain-coverage": chain_coverage,
    "lockup-missing": lockup_missing,
    "chain-end-sync": chain_end_sync,
    "slvt-share": slvt_share,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: {Path(sys.argv[0]).name} FAULT IN OUT, FAULT one of {', '.join(sorted(FAULTS))}")
    fault, source, target = sys.argv[1:]
    text = Path(source).read_text()
    layout = Layout(text)
    try:
        FAULTS[fault](layout)
    except Fault as error:
        sys.exit(f"{fault}: {error}")
    if layout.text == text:
        sys.exit(f"{fault}: {source} is unchanged")
    Path(target).write_text(layout.text)


if __name__ == "__main__":
    main()
