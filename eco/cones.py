import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="fan-in cones of the points that differ, as a patch description")
parser.add_argument("netlist", help="the new synthesized netlist")
parser.add_argument("points", help="points that differ from the released layout")
parser.add_argument("patch", help="patch description to write")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--prefix", default="eco1_")
arguments = parser.parse_args()


# pin directions
def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


directions = read_directions(arguments.lef)

# netlist
NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def net_names(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in split_concatenation(expression[1:-1]) for bit in net_names(part, widths)]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", expression):
        sys.exit(f"constant connection {expression} is not handled")
    match = re.fullmatch(rf"({NAME})\s*(?:\[(\d+)\])?", expression)
    if not match:
        sys.exit(f"connection not understood: {expression}")
    name = match.group(1).lstrip("\\")
    if match.group(2) is not None:
        return [f"{name}[{match.group(2)}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_concatenation(text):
    return [part for part in (piece.strip() for piece in text.split(",")) if part]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    ports = {}
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith("module"):
            continue
        if statement.startswith("assign"):
            sys.exit(f"assign statements are not handled: {statement[:80]}")
        declaration = re.fullmatch(r"(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(high), int(low) - 1, -1)]
                    for bit in bits:
                        ports[bit] = kind
            continue
        instance = re.fullmatch(rf"(\S+)\s+({NAME})\s*\((.*)\)", statement, re.S)
        if not instance:
            sys.exit(f"statement not understood: {statement[:80]}")
        master, name, body = instance.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            nets = net_names(expression, widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        cells[name] = (master, pins)
    return ports, cells


ports, cells = read_netlist(arguments.netlist)


def direction(master, pin):
    found = directions.get((master, re.sub(r"\[\d+\]$", "", pin)))
    if found is None:
        sys.exit(f"no direction for {master}/{pin}")
    return found


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return master.startswith("fakeram")


def is_clock_gate(master):
    return master.startswith("ICG")


# drivers and loads
drivers = {}
loads = defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if direction(master, pin) == "OUTPUT":
            if net in drivers:
                sys.exit(f"net {net} has two drivers")
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

# points
# A register's data point is its D pin; a clock gate's is its enable; output ports and macro pins
# are points of their own.
new_registers = set()
removed_registers = set()
roots = []
for line in open(arguments.points):
    words = line.split()
    if not words:
        continue
    kind, name = words[0], " ".join(words[1:])
    if kind == "new":
        new_registers.add(name)
    elif kind == "removed":
        removed_registers.add(name)
    elif kind == "gate":
        if name not in cells or not is_clock_gate(cells[name][0]):
            sys.exit(f"new clock gate {name} is not in the new netlist")
    elif kind == "data":
        if name not in cells or not is_register(cells[name][0]):
            sys.exit(f"data point of {name}, which is no register of the new netlist")
        roots.append(("register", name, "D"))
    elif kind == "point" and ports.get(name) == "output":
        roots.append(("output", name, None))
    elif kind == "point" and "/" in name:
        instance, pin = name.rsplit("/", 1)
        if instance not in cells or not (is_macro(cells[instance][0]) or is_clock_gate(cells[instance][0])):
            sys.exit(f"point {name} is on no macro or clock gate")
        roots.append(("pin", instance, pin))
    else:
        sys.exit(f"point not understood: {line.strip()}")
for name in new_registers:
    if name not in cells or not is_register(cells[name][0]):
        sys.exit(f"new register {name} is not in the new netlist")


def root_net(root):
    kind, name, pin = root
    if kind == "output":
        return name
    return cells[name][1][pin]


# Points whose fan-in reaches a new register are not compared by the checker, so they are found
# here: forward from the new registers through logic to every point.
def reaches_new():
    found = []
    seen = set()
    pending = [cells[name][1]["QN"] for name in sorted(new_registers)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "output":
            found.append(("output", net, None))
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if is_register(master):
                if pin == "D" and name not in new_registers:
                    found.append(("register", name, "D"))
            elif is_macro(master) or is_clock_gate(master):
                if not (is_clock_gate(master) and pin == "CLK"):
                    found.append(("pin", name, pin))
            else:
                for output, driven in cells[name][1].items():
                    if direction(master, output) == "OUTPUT":
                        pending.append(driven)
    return found


structural = [root for root in reaches_new() if root not in roots]
roots += structural
for name in sorted(new_registers):
    roots.append(("new", name, "D"))


# clock of a new register: the clock port, or the clock gate that drives its clock pin
def clock_source(name):
    net = cells[name][1]["CLK"]
    if ports.get(net) == "input":
        return ("root", net)
    if net not in drivers:
        sys.exit(f"clock of {name} has no driver")
    gate, _ = drivers[net]
    if not is_clock_gate(cells[gate][0]):
        sys.exit(f"clock of {name} comes from {gate}, which is no clock gate")
    return ("gate", gate)


# Synthesis shares an enable out among gates of a few registers each, and regroups them when
# registers join, so the registers of every gate on the same enable net count as siblings.
gates_by_enable = defaultdict(list)
for name, (master, pins) in cells.items():
    if is_clock_gate(master):
        gates_by_enable[pins["ENA"]].append(name)

new_gates = set()
clocks = {}
for name in sorted(new_registers):
    kind, source = clock_source(name)
    if kind == "root":
        clocks[name] = ("root", source)
        continue
    siblings = sorted(other for gate in gates_by_enable[cells[source][1]["ENA"]]
                      for other, _ in loads[cells[gate][1]["GCLK"]]
                      if is_register(cells[other][0]) and other not in new_registers)
    if siblings:
        clocks[name] = ("like", siblings)
    else:
        clocks[name] = ("gate", source)
        new_gates.add(source)
for gate in sorted(new_gates):
    clock = cells[gate][1]["CLK"]
    if ports.get(clock) != "input":
        sys.exit(f"new clock gate {gate} is clocked from {clock}, not from a clock port")
    roots.append(("gate", gate, "ENA"))

# cones
# Each cone runs back from its point to register outputs, input ports and macro outputs, which
# are leaves. Tie cells are copied with their cone.
copied = set()
cone_cells = set()
leaves = {}
pending = [root_net(root) for root in roots]
while pending:
    net = pending.pop()
    if net in leaves or net in copied:
        continue
    if ports.get(net) == "input":
        leaves[net] = ("port", net)
        continue
    if net not in drivers:
        sys.exit(f"net {net} in a cone has no driver")
    name, pin = drivers[net]
    master = cells[name][0]
    if is_register(master):
        if name in new_registers:
            copied.add(net)
        else:
            leaves[net] = ("register", name)
        continue
    if is_macro(master):
        leaves[net] = ("macro", f"{name} {pin}")
        continue
    if is_clock_gate(master):
        sys.exit(f"clock gate output {net} reached from a data cone")
    copied.add(net)
    if name not in cone_cells:
        cone_cells.add(name)
        pending += [input_net for input_pin, input_net in cells[name][1].items()
                    if direction(master, input_pin) != "OUTPUT"]

cone_cells = sorted(cone_cells)


def cell_name(name):
    return arguments.prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def net_name(net):
    if net in leaves:
        return net
    return arguments.prefix + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")


# patch description
with open(arguments.patch, "w") as stream:
    for net, (kind, source) in sorted(leaves.items()):
        print(f"leaf {net_name(net)} {kind} {source}", file=stream)
    for name in cone_cells:
        master, pins = cells[name]
        print(f"cell {cell_name(name)} {master}", file=stream)
        for pin, net in sorted(pins.items()):
            if direction(master, pin) != "OUTPUT" or net in copied:
                print(f"connect {cell_name(name)} {pin} {net_name(net)}", file=stream)
    for name in sorted(new_registers):
        master, pins = cells[name]
        print(f"flop {name} {master}", file=stream)
        print(f"connect {name} QN {net_name(pins['QN'])}", file=stream)
        kind, source = clocks[name]
        if kind == "root":
            print(f"clock {name} root {source}", file=stream)
        elif kind == "like":
            print(f"clock {name} like {' '.join(source)}", file=stream)
        else:
            print(f"clock {name} gate {cell_name(source)}", file=stream)
    for gate in sorted(new_gates):
        print(f"gate {cell_name(gate)} {cells[gate][0]} {cells[gate][1]['CLK']}", file=stream)
    for kind, name, pin in roots:
        target = {"register": f"register {name}", "new": f"register {name}", "output": f"output {name}",
                  "pin": f"pin {name} {pin}", "gate": f"pin {cell_name(name)} ENA"}[kind]
        print(f"drive {target} {net_name(root_net((kind, name, pin)))}", file=stream)
    for name in sorted(removed_registers):
        print(f"remove {name}", file=stream)

print(f"points: {len(roots) - len(structural) - len(new_registers) - len(new_gates)} from the checker, "
      f"{len(structural)} on new registers, {len(new_registers)} new registers, {len(new_gates)} new clock gates")
print(f"cone: {len(cone_cells)} cells, {len(leaves)} leaves")
