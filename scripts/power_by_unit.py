#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Power by group and unit, clock gating by unit and gate, and the SRAM clocks.")
parser.add_argument("instances", type=pathlib.Path, metavar="INSTANCES_TSV")
parser.add_argument("activity", type=pathlib.Path, metavar="ACTIVITY_TCL")
parser.add_argument("netlist", type=pathlib.Path, metavar="NETLIST_V")
parser.add_argument("--estimates-mw", type=float, default=15.0, help="the sign-off's fixed SRAM estimates, in mW")
parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"], metavar="PORT")
parser.add_argument("--figures", type=pathlib.Path, metavar="REPORT_JSON", help="sign-off report to reconcile the groups with")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"power_by_unit: {text}")


def read(path, what):
    if not path.is_file():
        fail(f"no {what} {path}")
    return path.read_text()


GROUPS = ("macro", "clock", "sequential", "combinational")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
sequential_cell = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
gate_cell = re.compile(r"^ICG")
macro_cell = re.compile(r"^fakeram")


def table(title, headers, rows, left=1):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells else len(headers[column])
              for column in range(len(headers))]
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


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


# instances and their power
power = {}
cell_of = {}
lines = read(arguments.instances, "instance table").splitlines()
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{arguments.instances}: the first line is not the header instance, cell, internal_w, switching_w, leakage_w, total_w")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError
        power[fields[0]] = tuple(float(value) for value in fields[2:])
    except ValueError:
        fail(f"{arguments.instances}:{number}: unparsed line: {line[:120]}")
    cell_of[fields[0]] = fields[1]
if not power:
    fail(f"{arguments.instances}: no instances")

# activity by pin, as INSTANCE.PIN with the Tcl escapes taken out
activity = {}
setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
applying = False
for number, line in enumerate(read(arguments.activity, "activity file").splitlines(), 1):
    if applying or not line.strip():
        continue
    if line.startswith("foreach "):
        applying = True
        continue
    match = setting.match(line)
    try:
        activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
    except (TypeError, ValueError):
        fail(f"{arguments.activity}:{number}: unparsed line: {line[:120]}")
if not activity:
    fail(f"{arguments.activity}: no activity")


def activity_of(pin):
    if pin not in activity:
        fail(f"{arguments.activity}: no activity for {pin}")
    return activity[pin]


# netlist connections
text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read(arguments.netlist, "netlist"), flags=re.DOTALL)
module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b", text, re.DOTALL)
if not module:
    fail(f"{arguments.netlist}: no module")
identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
instance_statement = re.compile(rf"^({identifier})\s*({identifier})\s*\((.*)\)$", re.DOTALL)
net_name = rf"{identifier}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+"
connection = re.compile(rf"\.(\w+)\s*\(\s*((?:{net_name}|\{{[^{{}}]*\}})?)\s*\)")
declaration = re.compile(r"^(input|output|inout|wire|supply0|supply1)\b")


def plain(name):
    return name.strip().lstrip("\\") if name.lstrip().startswith("\\") else re.sub(r"\s+", "", name)


pins_of = {}
loads_of = collections.defaultdict(list)
for statement in module[1].split(";"):
    statement = statement.strip()
    if not statement or declaration.match(statement):
        continue
    match = instance_statement.match(statement)
    if not match:
        fail(f"{arguments.netlist}: unparsed statement: {statement[:120]}")
    cell, name = plain(match[1]), plain(match[2])
    body = match[3]
    if connection.sub("", body).replace(",", "").strip():
        fail(f"{arguments.netlist}: unparsed connection of {name}: {body[:120]}")
    pins = []
    for pin, nets in connection.findall(body):
        for net in re.findall(net_name, nets.strip("{}")):
            if "'" not in net:
                pins.append((pin, plain(net)))
    pins_of[name] = pins
    if name not in cell_of:
        fail(f"{arguments.netlist}: {name} is not in {arguments.instances}")
    if cell_of[name] != cell:
        fail(f"{arguments.netlist}: {name} is a {cell} there and a {cell_of[name]} in {arguments.instances}")
    for pin, net in pins:
        if pin not in OUTPUTS:
            loads_of[net].append((name, pin))
if missing := sorted(cell_of.keys() - pins_of.keys()):
    fail(f"{arguments.instances}: {len(missing)} instances are not in the netlist, such as {missing[0]}")


def kind(name):
    cell = cell_of[name]
    if macro_cell.match(cell):
        return "macro"
    if gate_cell.match(cell):
        return "gate"
    if sequential_cell.match(cell):
        return "flop"
    return "logic"


# clock network from each port: the cells it passes are the clock group, and each sink keeps its
# nearest gate
clock_cells = {}
domain_of = {}
gate_above = {}
sinks_below = collections.defaultdict(list)
for port in arguments.clocks:
    if port not in loads_of:
        fail(f"{arguments.netlist}: no clock port {port}")
    activity_of(port)
    stack = [(port, None, [])]
    seen = set()
    while stack:
        net, gate, path = stack.pop()
        if net in seen:
            fail(f"{arguments.netlist}: the clock net {net} of {port} is reached twice")
        seen.add(net)
        for name, pin in loads_of[net]:
            if kind(name) in ("flop", "macro"):
                if pin.upper() != "CLK":
                    continue
                domain_of[name] = port
                gate_above[name] = gate
                for cell in path:
                    sinks_below[cell].append(name)
                continue
            if kind(name) == "gate" and pin != "CLK":
                continue
            if name in clock_cells:
                fail(f"{arguments.netlist}: {name} is reached twice from the clock ports")
            clock_cells[name] = port
            for output, net_out in pins_of[name]:
                if output in OUTPUTS:
                    stack.append((net_out, name if kind(name) == "gate" else gate, path + [name]))


def group(name):
    if kind(name) == "macro":
        return "macro"
    if name in clock_cells:
        return "clock"
    if kind(name) == "flop":
        return "sequential"
    return "combinational"


groups = {name: group(name) for name in power}

# units: the first level of the name, else the unit of the cells driven, by majority of load
# pins; clock cells whose sinks span units are the tree, spare cells are spare, and cells that
# drive only ports are top
unit_of = {}
for name in power:
    if "." in name:
        unit_of[name] = name.split(".")[0]
    elif name.startswith("spare_"):
        unit_of[name] = "spare"
for name in clock_cells:
    if name not in unit_of:
        units = {unit_of.get(sink, "top") for sink in sinks_below[name]}
        unit_of[name] = units.pop() if len(units) == 1 else "tree"


def resolve(start):
    stack = [start]
    while stack:
        name = stack[-1]
        if name in unit_of:
            stack.pop()
            continue
        loads = [load for pin, net in pins_of[name] if pin in OUTPUTS for load, _ in loads_of[net]]
        waiting = [load for load in loads if load not in unit_of and load not in stack]
        if waiting:
            stack.extend(waiting)
            continue
        votes = collections.Counter(unit_of[load] for load in loads if load in unit_of)
        unit_of[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "top"
        stack.pop()


for name in power:
    resolve(name)

# power by group
totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in GROUPS}
for name, (internal, switching, leakage, total) in power.items():
    row = totals[groups[name]]
    row[0] += 1
    row[1] += internal
    row[2] += switching
    row[3] += leakage
    row[4] += total
if empty := [name for name in GROUPS if not totals[name][0] or totals[name][4] <= 0]:
    fail(f"the groups {', '.join(empty)} come out empty")
views = [sum(totals[name][column] for name in GROUPS) for column in range(5)]
estimates = arguments.estimates_mw / 1e3
rows = [[name, totals[name][0], *map(milliwatts, totals[name][1:])] for name in GROUPS]
rows.append(["all", views[0], *map(milliwatts, views[1:])])
rows.append(["SRAM estimates", "", "", "", "", milliwatts(estimates)])
rows.append(["sign-off total", "", "", "", "", milliwatts(views[4] + estimates)])
table("Power by group, in mW (the SRAM estimates are the sign-off's own, added on top of the views)",
      ["group", "cells", "internal", "switching", "leakage", "total"], rows)

if arguments.figures:
    try:
        figures = json.loads(read(arguments.figures, "sign-off report"))["figures"]
        signed = {name: figures[f"{name}_power_mw"] for name in ("macro", "clock", "sequential", "combinational", "internal",
                                                                   "switching", "leakage")}
        signed["total"] = figures["power_mw"]
    except (KeyError, ValueError) as error:
        fail(f"{arguments.figures}: no power figure {error}")
    ours = {name: totals[name][4] * 1e3 for name in GROUPS}
    ours["macro"] += arguments.estimates_mw
    ours |= {"internal": views[1] * 1e3, "switching": views[2] * 1e3, "leakage": views[3] * 1e3,
             "total": views[4] * 1e3 + arguments.estimates_mw}
    table("Groups against the sign-off figures, in mW (macro and total with the estimates)",
          ["figure", "here", "sign-off", "residue"],
          [[name, f"{ours[name]:.3f}", f"{signed[name]:.3f}", f"{ours[name] - signed[name]:+.6f}"] for name in signed])

# power by unit
by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
for name, (internal, switching, leakage, total) in power.items():
    by_unit[unit_of[name]][groups[name]] += total
    by_unit[unit_of[name]]["leakage"] += leakage
order = sorted(by_unit, key=lambda unit: (unit in ("tree", "spare", "top"), -sum(by_unit[unit][name] for name in GROUPS)))
columns = [*GROUPS, "leakage"]
rows = [[unit, *(milliwatts(by_unit[unit][name]) for name in columns), milliwatts(sum(by_unit[unit][name] for name in GROUPS))]
        for unit in order]
rows.append(["all", *(milliwatts(sum(by_unit[unit][name] for unit in order)) for name in columns), milliwatts(views[4])])
table("Power by unit, in mW without the SRAM estimates (leakage is part of the groups; a cell without a unit in its name "
      "takes that of the cells it drives, clock cells whose sinks span units are the tree)",
      ["unit", *columns, "total"], rows)

# clock gating by unit
flops = [name for name in power if kind(name) == "flop"]
unclocked = [name for name in flops if name not in domain_of]
counts = collections.defaultdict(lambda: [0, 0])
for name in flops:
    counts[unit_of[name]][0] += 1
    counts[unit_of[name]][1] += gate_above.get(name) is not None
rows = [[unit, flops_in, gated, f"{100 * gated / flops_in:.1f}"] for unit, (flops_in, gated) in
        sorted(counts.items(), key=lambda item: (item[0] == "spare", -item[1][0]))]
all_gated = sum(gated for _, gated in counts.values())
rows.append(["all", len(flops), all_gated, f"{100 * all_gated / len(flops):.1f}"])
table("Flops behind a clock gate, by unit", ["unit", "flops", "gated", "share %"], rows)
if unclocked:
    print(f"Flops clocked from no port: {len(unclocked)}, such as {unclocked[0]}.")
    print()

# clock gates
gates = sorted((name for name in power if kind(name) == "gate"), key=lambda name: (unit_of[name], name))
gated_by = collections.defaultdict(list)
for name, gate in gate_above.items():
    if gate is not None:
        gated_by[gate].append(name)
gate_rows = []
summary = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
for name in gates:
    domain = clock_cells.get(name)
    if domain is None:
        fail(f"{arguments.netlist}: the clock gate {name} is clocked from no port")
    enable = activity_of(f"{name}.ENA")[1]
    rate = activity_of(f"{name}.GCLK")[0] / activity_of(domain)[0]
    fanout = sum(kind(sink) == "flop" for sink in gated_by[name])
    macro_sinks = sum(kind(sink) == "macro" for sink in gated_by[name])
    gate_rows.append([name, unit_of[name], domain, fanout, macro_sinks, f"{enable:.4f}", f"{rate:.4f}", f"{power[name][3] * 1e6:.2f}"])
    row = summary[unit_of[name]]
    row[0] += 1
    row[1] += fanout
    row[2] += fanout * enable
    row[3] += fanout * rate
    row[4] += power[name][3]
rows = [[unit, count, fanout, f"{enabled / fanout:.4f}" if fanout else "-", f"{rated / fanout:.4f}" if fanout else "-",
         f"{watts * 1e6:.1f}"] for unit, (count, fanout, enabled, rated, watts) in sorted(summary.items())]
table("Clock gates by unit (duty and rate weighted by the flops gated)",
      ["unit", "gates", "flops", "ENA duty", "GCLK rate", "power uW"], rows)
if not gates:
    print("Clock gates: none.")
    print()

# SRAMs
macros = sorted(name for name in power if kind(name) == "macro")
rows = []
for name in macros:
    domain = domain_of.get(name, "none")
    density = activity_of(f"{name}.clk")[0]
    reference = activity_of(domain)[0] if domain != "none" else activity_of(arguments.clocks[0])[0]
    rows.append([name, cell_of[name], domain, gate_above.get(name) or "none", milliwatts(power[name][3]),
                 milliwatts(estimates / len(macros)), f"{density / reference:.4f}"])
table("SRAMs, with the toggle density of the clock pin against that of its port (estimate: the sign-off's share per SRAM)",
      ["instance", "cell", "clock", "gate", "power mW", "estimate mW", "clk rate"], rows, left=4)

table("Clock gates, with the enable's duty and the gated clock's toggle rate against that of its port on the workload",
      ["gate", "unit", "clock", "flops", "macros", "ENA duty", "GCLK rate", "power uW"], gate_rows, left=3)
