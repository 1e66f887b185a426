#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser(
    description="Trace the scan chains of a netlist from scan_in to scan_out.")
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--chains", type=int, default=9)
parser.add_argument("--report", type=pathlib.Path, required=True, help="chain order, one flop a line")
parser.add_argument("--package", type=pathlib.Path, required=True,
                    help="package of chain lengths and polarities for the bench")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"scan_chains: {text}")


if not arguments.netlist.is_file():
    fail(f"no netlist {arguments.netlist}")

# netlist
name = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instance = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({name})\s*\((.*)\)\s*$", re.DOTALL)
constant = r"\d+'[bdh][0-9a-fA-FxXzZ]+"
connection = re.compile(rf"\.(\w+)\s*\(\s*({name}|{constant}|\{{[^}}]*\}}|)\s*\)")
pin_start = re.compile(r"(?:^|[\s,(])\.\w+\s*\(")
declaration = re.compile(r"^\s*(module|input|output|inout|wire|endmodule)\b")

text = re.sub(r"/\*.*?\*/|//[^\n]*", "", arguments.netlist.read_text(), flags=re.DOTALL)
cells = {}
loads = collections.defaultdict(list)
modules = 0
for statement in text.split(";"):
    if not statement.strip():
        continue
    if declaration.match(statement):
        modules += statement.lstrip().startswith("module")
        continue
    match = instance.match(statement)
    if not match:
        fail(f"cannot parse: {' '.join(statement.split())[:120]}")
    master, label, body = match.groups()
    pins = {}
    for pin, net in connection.findall(body):
        pins[pin] = net.strip()
    if len(pins) != len(pin_start.findall(body)):
        fail(f"cannot parse the pins of {label.strip()}")
    label = label.strip()
    cells[label] = (master, pins)
    for pin, net in pins.items():
        if pin in ("A", "SI"):
            loads[net].append((label, pin))
if modules != 1:
    fail(f"{modules} modules in {arguments.netlist}, expected one flat module")


def is_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return re.match(r"(BUF|HB|INV)", master) is not None


def follow(net):
    # flops whose scan input the net reaches through buffers, and the nets reached, each with the
    # inversions on the way
    found = []
    nets = {}
    queue = [(net, 0)]
    while queue:
        net, inversions = queue.pop()
        if net in nets:
            continue
        nets[net] = inversions
        for label, pin in loads.get(net, []):
            master, pins = cells[label]
            if pin == "SI" and is_flop(master):
                found.append((label, inversions))
            elif pin == "A" and is_buffer(master) and "Y" in pins:
                queue.append((pins["Y"], inversions + master.startswith("INV")))
    return found, nets


# chains
lengths = []
polarities = []
report = []
for chain in range(arguments.chains):
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    net = port_in
    while True:
        found, nets = follow(net)
        if len(found) > 1:
            fail(f"chain {chain} branches after {len(flops)} flops: {[label for label, _ in found]}")
        if not found:
            break
        label, extra = found[0]
        if label in flops:
            fail(f"chain {chain} loops at {label}")
        flops.append(label)
        inversions += extra + 1
        net = cells[label][1].get("QN")
        if net is None:
            fail(f"{label} has no QN")
    if not flops:
        fail(f"chain {chain} holds no flop")
    if port_out not in nets:
        fail(f"chain {chain} ends after {len(flops)} flops without reaching {port_out}")
    inversions += nets[port_out]
    lengths.append(len(flops))
    polarities.append(inversions % 2)
    report.append(f"chain {chain} length {len(flops)} inversions {inversions}")
    report.extend(f"  {label}" for label in flops)
    print(f"scan_chains: chain {chain}: {len(flops)} flops, {inversions} inversions")

arguments.report.parent.mkdir(parents=True, exist_ok=True)
arguments.report.write_text("\n".join(report) + "\n")
arguments.package.write_text(
    "package scan_chains;\n"
    f"    localparam int CHAINS = {arguments.chains};\n"
    f"    localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
    f"    localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, polarities))}}};\n"
    "endpackage\n")
