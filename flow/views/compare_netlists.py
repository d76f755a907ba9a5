import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = {"input", "output", "inout", "wire"}


def statements(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    words = TOKEN.findall(text)
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word == "endmodule":
            statement = []
        else:
            statement.append(word)


def split_range(words):
    if words[:1] == ["["]:
        end = words.index("]")
        return "".join(words[:end + 1]), words[end + 1:]
    return "", words


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_order = []
        self.declarations = {}
        self.wire_order = []
        self.assigns = Counter()
        self.instances = {}
        self.instance_order = []
        self.pin_orders = {}
        for words in statements(path):
            self.statement(words)
        if self.module is None:
            sys.exit(f"compare_netlists: no module in {path}")

    def statement(self, words):
        head = words[0]
        if head == "module":
            if self.module is not None:
                sys.exit(f"compare_netlists: {self.path} holds more than one module")
            self.module = words[1]
            self.port_order = [word for word in words[3:-1] if word != ","]
        elif head in DECLARATION:
            width, names = split_range(words[1:])
            for name in (word for word in names if word != ","):
                self.declarations[name] = (head, width)
                if head == "wire":
                    self.wire_order.append(name)
        elif head == "assign":
            equal = words.index("=")
            self.assigns[(" ".join(words[1:equal]), " ".join(words[equal + 1:]))] += 1
        else:
            self.instance(words)

    def instance(self, words):
        master, name = words[0], words[1]
        if words[2] != "(" or words[-1] != ")":
            sys.exit(f"compare_netlists: unparsed statement in {self.path}: {' '.join(words[:8])}")
        pins = {}
        order = []
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                sys.exit(f"compare_netlists: positional or unparsed connection on {name} in {self.path}")
            pin = words[index + 1]
            depth, end = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[pin] = " ".join(words[index + 3:end])
            order.append(pin)
            index = end + 1
        if name in self.instances:
            sys.exit(f"compare_netlists: instance {name} twice in {self.path}")
        self.instances[name] = (master, pins)
        self.instance_order.append(name)
        self.pin_orders[name] = order

    def masters(self):
        return Counter(master for master, _ in self.instances.values())

    def escaped(self):
        names = list(self.declarations) + list(self.instances)
        return sum(name.startswith("\\") for name in names)


def summary(label, netlist):
    kinds = Counter(kind for kind, _ in netlist.declarations.values())
    print(f"{label}: {netlist.path}")
    print(f"  module {netlist.module}, {len(netlist.port_order)} ports, {kinds['wire']} wires, "
          f"{sum(netlist.assigns.values())} assigns, {len(netlist.instances)} instances of "
          f"{len(netlist.masters())} masters, {netlist.escaped()} escaped names")


def compare(first, second):
    differences = []

    def differ(what, left, right):
        if left != right:
            differences.append(what)

    differ("module name", first.module, second.module)
    differ("port order", first.port_order, second.port_order)
    differ("declarations", first.declarations, second.declarations)
    differ("assigns", first.assigns, second.assigns)
    differ("instance masters", first.masters(), second.masters())
    only_first = set(first.instances) - set(second.instances)
    only_second = set(second.instances) - set(first.instances)
    if only_first or only_second:
        differences.append(f"instances ({len(only_first)} only in the first, {len(only_second)} only in the second)")
    changed = [name for name in set(first.instances) & set(second.instances)
               if first.instances[name] != second.instances[name]]
    if changed:
        differences.append(f"connections of {len(changed)} instances, such as {sorted(changed)[:3]}")

    # Order alone, which no reader of a netlist depends on
    print("order:")
    print(f"  wire declarations: {'same' if first.wire_order == second.wire_order else 'differs'}"
          f" (first difference at wire {first_mismatch(first.wire_order, second.wire_order)})")
    print(f"  instances: {'same' if first.instance_order == second.instance_order else 'differs'}"
          f" (first difference at instance {first_mismatch(first.instance_order, second.instance_order)})")
    reordered = [name for name in first.instances
                 if name in second.pin_orders and first.pin_orders[name] != second.pin_orders[name]]
    masters = Counter(first.instances[name][0] for name in reordered)
    print(f"  pin order: {len(reordered)} instances differ ({', '.join(f'{m} {n}' for m, n in sorted(masters.items())) or 'none'})")
    return differences


def first_mismatch(left, right):
    for index, (one, two) in enumerate(zip(left, right)):
        if one != two:
            return f"{index + 1} ({one} against {two})"
    return "none" if len(left) == len(right) else f"{min(len(left), len(right)) + 1} (lengths differ)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--masters", action="store_true", help="print the instance count of every master")
    args = parser.parse_args()
    first, second = Netlist(args.first), Netlist(args.second)
    summary("first", first)
    summary("second", second)
    if args.masters:
        for master, count in sorted(first.masters().items()):
            print(f"  {master} {count} {second.masters().get(master, 0)}")
    differences = compare(first, second)
    if differences:
        print("netlists differ in: " + "; ".join(differences))
        return 1
    print("same design: equal ports, declarations, assigns, instances and connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
