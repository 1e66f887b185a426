#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import statistics
import sys

parser = argparse.ArgumentParser(description="Clock network by domain and level, and the sink spread of its leaf nets.")
parser.add_argument("def_file", type=pathlib.Path, metavar="DEF")
parser.add_argument("instances", type=pathlib.Path, metavar="INSTANCES_TSV")
parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"], metavar="PORT")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"clock_network: {text}")


OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
sequential_cell = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
macro_cell = re.compile(r"^fakeram")
SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "GROUPS", "BLOCKAGES", "FILLS", "SCANCHAINS",
           "PROPERTYDEFINITIONS", "STYLES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY"}


def table(title, headers, rows, left=1):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[column])] + [len(row[column]) for row in cells]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column < left else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    print(title)
    print()
    print(rule)
    print(line(headers))
    print(rule)
    for row in cells:
        print(line(row))
    print(rule)
    print()


# instance power
if not arguments.instances.is_file():
    fail(f"no instance table {arguments.instances}")
power = {}
with arguments.instances.open() as lines:
    if next(lines, "").rstrip("\n").split("\t")[:2] != ["instance", "cell"]:
        fail(f"{arguments.instances}: the first line is not the header instance, cell, ...")
    for number, line in enumerate(lines, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = float(fields[5])
        except ValueError:
            fail(f"{arguments.instances}:{number}: unparsed line: {line[:120]}")

# DEF sections
if not arguments.def_file.is_file():
    fail(f"no DEF {arguments.def_file}")
units = None
sections = {}
current = None
statement = []
with arguments.def_file.open() as lines:
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if current is None:
            keyword = words[0]
            if keyword in STATEMENTS:
                if keyword == "UNITS":
                    units = float(words[3])
            elif keyword in SKIPPED or keyword in ("COMPONENTS", "PINS", "NETS"):
                current = keyword
                sections[current] = []
            elif keyword == "END" and words[1:] == ["DESIGN"]:
                break
            else:
                fail(f"{arguments.def_file}:{number}: unparsed section {keyword}")
            continue
        if words[0] == "END" and words[1:] == [current]:
            if statement:
                fail(f"{arguments.def_file}:{number}: {current} ends inside a statement")
            current = None
            continue
        if current in SKIPPED:
            continue
        if not statement and words[0] != "-":
            fail(f"{arguments.def_file}:{number}: unparsed line in {current}: {line.strip()[:120]}")
        statement.extend(words)
        if words[-1] == ";":
            sections[current].append(statement)
            statement = []
    else:
        fail(f"{arguments.def_file}: no END DESIGN")
if units is None:
    fail(f"{arguments.def_file}: no UNITS DISTANCE MICRONS")
for name in ("COMPONENTS", "PINS", "NETS"):
    if name not in sections:
        fail(f"{arguments.def_file}: no {name} section")


def plain(name):
    return name.replace("\\", "")


def placement(words, where):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            try:
                return float(words[index + 2]) / units, float(words[index + 3]) / units
            except (IndexError, ValueError):
                break
    fail(f"{arguments.def_file}: {where} has no placement")


# components and ports
cell_of = {}
location = {}
for words in sections["COMPONENTS"]:
    name = plain(words[1])
    cell_of[name] = words[2]
    location[name] = placement(words, name)
port_net = {}
for words in sections["PINS"]:
    if "NET" in words:
        port_net[plain(words[1])] = plain(words[words.index("NET") + 1])

# nets: connections, then the routing words kept for later
loads_of = {}
driver_of = {}
routing = {}
for words in sections["NETS"]:
    net = plain(words[1])
    index = 2
    loads = []
    while words[index] == "(":
        try:
            instance, pin, close = words[index + 1:index + 4]
        except ValueError:
            fail(f"{arguments.def_file}: unparsed connection in net {net}")
        if close != ")":
            fail(f"{arguments.def_file}: unparsed connection in net {net}: {' '.join(words[index:index + 4])}")
        instance = plain(instance)
        if instance == "PIN":
            pass
        elif instance not in cell_of:
            fail(f"{arguments.def_file}: net {net} connects {instance}, which is no component")
        elif pin in OUTPUTS or pin.startswith("rd_out"):
            if net in driver_of:
                fail(f"{arguments.def_file}: net {net} has two drivers")
            driver_of[net] = (instance, pin)
        else:
            loads.append((instance, pin))
        index += 4
    loads_of[net] = loads
    routing[net] = words[index:]
outputs_of = collections.defaultdict(list)
for net, (instance, pin) in driver_of.items():
    outputs_of[instance].append(net)


def wire_length(net):
    words = routing[net]
    total = 0.0
    index = 0
    previous = None

    def number(text):
        try:
            return float(text)
        except ValueError:
            fail(f"{arguments.def_file}: unparsed routing of net {net} near {' '.join(words[index - 2:index + 4])}")

    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 3
                previous = None
            elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "SHIELDNET", "ESTCAP", "ORIGINAL"):
                index += 3
            else:
                fail(f"{arguments.def_file}: unparsed routing of net {net} at + {keyword}")
            continue
        if word == "NEW":
            index += 2
            previous = None
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
            if word == "VIRTUAL":
                previous = None
                index += 4
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                fail(f"{arguments.def_file}: unparsed patch in net {net}")
            index += 7
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{arguments.def_file}: unparsed point in net {net}: {' '.join(values)}")
            x = previous[0] if values[0] == "*" and previous else number(values[0])
            y = previous[1] if values[1] == "*" and previous else number(values[1])
            if previous:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
        else:
            index += 1
    return total / units


def kind(instance):
    cell = cell_of[instance]
    if macro_cell.match(cell):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if sequential_cell.match(cell):
        return "flop"
    return "logic"


# levels from each clock port
levels = collections.defaultdict(lambda: collections.defaultdict(list))
leaves = []
strays = collections.Counter()
for port in arguments.clocks:
    if port not in port_net:
        fail(f"{arguments.def_file}: no clock port {port}")
    reached = set()
    stack = [(port_net[port], 0, False, ())]
    while stack:
        net, level, gated, path = stack.pop()
        if net in path:
            fail(f"{arguments.def_file}: net loop through {net} from {port}")
        if net in reached:
            fail(f"{arguments.def_file}: {net} is reached twice from {port}")
        reached.add(net)
        levels[port][level].append(net)
        flops = []
        for instance, pin in loads_of.get(net, []):
            what = kind(instance)
            if what in ("flop", "macro"):
                if pin.lower() == "clk":
                    flops.append(instance)
                else:
                    strays[(port, f"{cell_of[instance]} {pin}")] += 1
            elif what == "gate" and pin != "CLK":
                strays[(port, f"{cell_of[instance]} {pin}")] += 1
            else:
                for child in outputs_of[instance]:
                    stack.append((child, level + 1, gated or what == "gate", path + (net,)))
        if any(kind(instance) == "flop" for instance in flops):
            leaves.append((port, level, net, gated, flops))

# by domain and level
rows = []
for port in arguments.clocks:
    sums = [0, 0, 0, 0, 0.0, 0.0]
    for level in sorted(levels[port]):
        nets = levels[port][level]
        drivers = [driver_of[net][0] for net in nets if net in driver_of]
        types = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell_of[driver]) for driver in drivers)
        sinks = collections.Counter(kind(instance) for net in nets for instance, pin in loads_of[net]
                                    if kind(instance) in ("flop", "macro") and pin.lower() == "clk")
        length = sum(wire_length(net) for net in nets)
        watts = 0.0
        for driver in drivers:
            if driver not in power:
                fail(f"{arguments.instances}: no power for the clock cell {driver}")
            watts += power[driver]
        rows.append([port, level, len(nets), len(drivers), " ".join(f"{name}:{count}" for name, count in sorted(types.items())) or "port",
                     sinks["flop"], sinks["macro"], f"{length:.1f}", f"{watts * 1e3:.3f}"])
        sums = [sums[0] + len(nets), sums[1] + len(drivers), sums[2] + sinks["flop"], sums[3] + sinks["macro"],
                sums[4] + length, sums[5] + watts]
    if not sums[2] + sums[3]:
        fail(f"{arguments.def_file}: {port} reaches no clock pin")
    rows.append([port, "all", sums[0], sums[1], "", sums[2], sums[3], f"{sums[4]:.1f}", f"{sums[5] * 1e3:.3f}"])
table("Clock network by domain and level (level 0 is the port's net, the cells of a level drive its nets)",
      ["clock", "level", "nets", "cells", "cell types", "flops", "macros", "wire um", "power mW"], rows, left=1)
if strays:
    table("Clock pins reached that are no clock input",
          ["clock", "pin", "count"], [[port, pin, count] for (port, pin), count in sorted(strays.items())], left=2)


# sink spread per leaf net
def spread(flops):
    xs = [location[flop][0] for flop in flops]
    ys = [location[flop][1] for flop in flops]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def summary(values):
    return [f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"]


records = []
for port, level, net, gated, sinks in leaves:
    flops = [sink for sink in sinks if kind(sink) == "flop"]
    driver = driver_of.get(net, ("port", ""))[0]
    records.append((port, "gated" if gated else "tree", level, net, cell_of.get(driver, "port"), len(flops), spread(flops)))
rows = []
for port in arguments.clocks:
    for branch in ("tree", "gated", "all"):
        chosen = [record for record in records if record[0] == port and branch in ("all", record[1])]
        if chosen:
            rows.append([port, branch, len(chosen), *(value.replace(".0", "") for value in summary([record[5] for record in chosen])),
                         *summary([record[6] for record in chosen])])
table("Sink spread of the leaf nets (nets that drive flop clock pins; tree nets are above every clock gate, diameter is "
      "the half perimeter of the sinks' origins in um)",
      ["clock", "nets", "count", "sinks min", "median", "max", "diameter min", "median", "max"], rows, left=2)
table("Leaf nets", ["net", "clock", "branch", "level", "driver", "sinks", "diameter um"],
      [[net, port, branch, level, re.sub(r"_ASAP7_75t_\w+$", "", cell), count, f"{diameter:.1f}"]
       for port, branch, level, net, cell, count, diameter in sorted(records, key=lambda record: (record[0], record[1], record[3]))],
      left=3)
