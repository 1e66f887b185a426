import argparse
import glob
import math
import random
import re
import sys

from netsim import Netlist, Simulator, read_liberty, register_name

parser = argparse.ArgumentParser(
    description="check a metal-only patch against the new synthesis and map it onto the nearest spares")
parser.add_argument("released", help="final netlist of the released layout")
parser.add_argument("synthesized", help="netlist of the patched RTL")
parser.add_argument("def_file", help="final DEF of the released layout, for the places")
parser.add_argument("patch", help="patch description: new nets by function, and pins moved onto them")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--spares", required=True, help="spare assignment to write, for the netlist edit")
parser.add_argument("--taken", required=True, help="list of the spares taken, with their functions")
parser.add_argument("--held", nargs="+", default=["M6", "M7", "M8", "M9"],
                    help="layers whose wiring the patch must leave as it is")
parser.add_argument("--patterns", type=int, default=8192)
parser.add_argument("--seeds", type=int, default=4)
arguments = parser.parse_args()

# patch description
# name function inputs...      a new net, driven by a spare of that function
# name flop input register     a spare flop loading input, its QN on name; the register it implements
# move instance/pin net        a load moved onto a new net
FUNCTIONS = {
    "inv": (1, lambda m, a: m ^ a[0]),
    "nand2": (2, lambda m, a: m ^ (a[0] & a[1])),
    "nor2": (2, lambda m, a: m ^ (a[0] | a[1])),
    "xor2": (2, lambda m, a: a[0] ^ a[1]),
    "aoi22": (4, lambda m, a: m ^ ((a[0] & a[1]) | (a[2] & a[3]))),
    "oai22": (4, lambda m, a: m ^ ((a[0] | a[1]) & (a[2] | a[3]))),
}
# spare cells that can give each function, best first, with the pins each input joins
MAPPINGS = {
    "inv": [("inv", [["A"]]), ("nand2", [["A", "B"]]), ("nor2", [["A", "B"]])],
    "nand2": [("nand2", [["A"], ["B"]]), ("oai22", [["A1", "A2"], ["B1", "B2"]])],
    "nor2": [("nor2", [["A"], ["B"]]), ("aoi22", [["A1", "A2"], ["B1", "B2"]])],
    "xor2": [("xor2", [["A"], ["B"]])],
    "aoi22": [("aoi22", [["A1"], ["A2"], ["B1"], ["B2"]])],
    "oai22": [("oai22", [["A1"], ["A2"], ["B1"], ["B2"]])],
}

gates = []
flops = []
moves = []
for number, line in enumerate(open(arguments.patch), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "move":
        instance, pin = words[1].rsplit("/", 1)
        moves.append((instance, pin, words[2]))
    elif len(words) >= 2 and words[1] == "flop":
        flops.append((words[0], words[2], words[3]))
    elif len(words) >= 2 and words[1] in FUNCTIONS:
        if len(words) - 2 != FUNCTIONS[words[1]][0]:
            sys.exit(f"derive: line {number}: {words[1]} takes {FUNCTIONS[words[1]][0]} inputs")
        gates.append((words[0], words[1], words[2:]))
    else:
        sys.exit(f"derive: line {number} not understood: {line.strip()}")

new_nets = {name for name, _, _ in gates} | {name for name, _, _ in flops}

# gates in the order of evaluation: each after the new nets that it reads
ordered = []
pending = list(gates)
known = {name for name, _, _ in flops}
while pending:
    ready = [gate for gate in pending if all(net in known or net not in new_nets for net in gate[2])]
    if not ready:
        sys.exit(f"derive: the patch's gates form a loop: {' '.join(gate[0] for gate in pending)}")
    for gate in ready:
        ordered.append(gate)
        known.add(gate[0])
        pending.remove(gate)

# netlists
cells = read_liberty(arguments.liberty)
released = Netlist(arguments.released)
synthesized = Netlist(arguments.synthesized)
released_sim = Simulator(released, cells, arguments.patterns)
synthesized_sim = Simulator(synthesized, cells, arguments.patterns)

for instance, pin, net in moves:
    if instance not in released.instances or pin not in released.instances[instance][1]:
        sys.exit(f"derive: {instance}/{pin} is not in the released netlist")
    if net not in new_nets and net not in released_sim.drivers:
        sys.exit(f"derive: {instance}/{pin} moves onto {net}, which nothing drives")
for name, _, inputs in gates + [(name, "flop", [net]) for name, net, _ in flops]:
    for net in inputs:
        if net not in new_nets and net not in released_sim.drivers and net not in dict(released.port_bits()):
            sys.exit(f"derive: {name} reads {net}, which nothing drives in the released netlist")


# random patterns
# A quarter of the patterns carry ring beats addressed to this node at low register addresses,
# and a quarter headers with zone bits 15:12 all ones, which uniform patterns would seldom reach.
def patterns(seed):
    generator = random.Random(seed)
    width = arguments.patterns
    mask = (1 << width) - 1
    quarter = (1 << (width // 4)) - 1
    words = {}

    def word(key):
        if key not in words:
            value = generator.getrandbits(width)
            match = re.fullmatch(r"port:ring_in_data\[(\d+)\]", key)
            if match:
                bit = int(match.group(1))
                if 56 <= bit <= 63:
                    value = (value & ~quarter) | (quarter if (0x11 >> (bit - 56)) & 1 else 0)
                elif 52 <= bit <= 55 or bit == 46:
                    value &= ~quarter
            match = re.fullmatch(r"port:hist_tdata\[(1[2-5])\]|reg:u_input\.beat_out_of_range", key)
            if match:
                value |= quarter << (width // 4)
            words[key] = value
        return words[key]

    return word, mask


def sources(simulator, word, mask):
    values = {}
    for bit, kind in simulator.netlist.port_bits():
        if kind == "input":
            values[bit] = 0 if bit == "scan_en" else word(f"port:{bit}")
    for name, (kind, pins) in simulator.flops.items():
        if kind == "macro":
            for pin, net in pins.items():
                if net not in simulator.drivers and net not in values:
                    values[net] = word(f"macro:{name}/{pin}")
            continue
        for pin, net in pins.items():
            if pin == "QN":
                values[net] = mask ^ word(f"reg:{register_name(name)}")
            elif pin == "Q":
                values[net] = word(f"reg:{register_name(name)}")
    return values


def enable(simulator, value, net, mask):
    result = mask
    while True:
        driver = simulator.drivers.get(net)
        if driver is None:
            return result
        name, _ = driver
        cell, pins = simulator.netlist.instances[name]
        if name in simulator.gates:
            result &= value(pins["ENA"]) | (value(pins["SE"]) if "SE" in pins else 0)
            net = pins["CLK"]
            continue
        inputs = [pin for pin in simulator.cells[cell]["inputs"] if pin in pins]
        if len(inputs) != 1:
            return result
        net = pins[inputs[0]]


def next_states(simulator, value, word, mask, skip=()):
    states = {}
    for name, (kind, pins) in simulator.flops.items():
        if kind != "flop" or "D" not in pins or name in skip:
            continue
        register = register_name(name)
        data = value(pins["D"])
        gate = enable(simulator, value, pins["CLK"], mask)
        states[register] = (data & gate) | (word(f"reg:{register}") & ~gate & mask)
    return states


# The released netlist with the patch: new nets are evaluated in order, and each moved pin reads
# its new net through an alias of the driven net that only the load sees.
original = {}
for instance, pin, net in moves:
    cell, pins = released.instances[instance]
    original[(instance, pin)] = pins[pin]
    pins[pin] = f"patch:{net}" if net in new_nets else net

spare_flops = {name for name in released.instances if name.startswith("spare_")}
failures = 0
for seed in range(1, arguments.seeds + 1):
    word, mask = patterns(seed)
    values = sources(released_sim, word, mask)

    # first pass: the patch's inputs on the released logic; second pass: with the moved pins
    # on the patch's nets. An input that the patch itself changes would be a loop.
    def patch_pass(value):
        result = {name: mask ^ word(f"reg:{register}") for name, _, register in flops}
        for name, function, inputs in ordered:
            result[name] = FUNCTIONS[function][1](
                mask, [result[net] if net in result else value(net) for net in inputs])
        return result

    _, value = released_sim.evaluate(values)
    patch_values = patch_pass(value)
    values = sources(released_sim, word, mask)
    for name, result in patch_values.items():
        values[f"patch:{name}"] = result
    _, value = released_sim.evaluate(values)
    if patch_pass(value) != patch_values:
        sys.exit("derive: the patch reads a net that it changes")

    def net_value(net):
        return patch_values[net] if net in patch_values else value(net)

    patched = next_states(released_sim, value, word, mask, skip=spare_flops)
    for name, data, register in flops:
        patched[register] = net_value(data)

    reference_values = sources(synthesized_sim, word, mask)
    _, reference = synthesized_sim.evaluate(reference_values)
    expected = next_states(synthesized_sim, reference, word, mask)

    missing = sorted(set(expected) ^ set(patched))
    if missing:
        sys.exit(f"derive: registers not in both netlists: {' '.join(missing[:10])}")
    differ = sorted(register for register in expected if expected[register] != patched[register])
    for register in differ:
        count = bin(expected[register] ^ patched[register]).count("1")
        print(f"derive: seed {seed}: {register} differs from the new synthesis on {count} patterns")
    failures += len(differ)
    print(f"simulation: seed {seed}, {arguments.patterns} patterns, {len(expected)} registers, {len(differ)} differ")
if failures:
    sys.exit("derive: the patched netlist does not match the new synthesis")

# places
places = {}
section = None
for line in open(arguments.def_file):
    if line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("END COMPONENTS"):
        break
    elif section and line.lstrip().startswith("- "):
        match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                         int(match.group(4)) / 1000)

# Every net that the patch touches is routed again, so none may have wiring on a held layer.
held = set()
section = None
current = None
layer_pattern = re.compile(r"\b(" + "|".join(arguments.held) + r")\b")
held_vias = {f"VIA{layer[1:]}{int(layer[1:]) + 1}" for layer in arguments.held} | \
    {f"VIA{int(layer[1:]) - 1}{layer[1:]}" for layer in arguments.held}
for line in open(arguments.def_file):
    if line.startswith("NETS "):
        section = "nets"
        continue
    if line.startswith("END NETS"):
        break
    if section is None:
        continue
    if line.lstrip().startswith("- "):
        current = line.split()[1].replace("\\", "")
    words = set(re.findall(r"[A-Za-z0-9_]+", line.split(";")[0]))
    if current and (layer_pattern.search(line) or words & held_vias):
        held.add(current)

touched = {net for _, _, inputs in gates for net in inputs if net not in new_nets}
touched |= set(original.values()) | {net for _, _, net in moves if net not in new_nets}
on_held = sorted(touched & held)
if on_held:
    sys.exit(f"derive: the patch touches nets with wiring on {' '.join(arguments.held)}: {' '.join(on_held)}")
print(f"derive: {len(touched)} released nets touched, none with wiring on {' '.join(arguments.held)}")

spares = {}
for name, (cell, x, y) in places.items():
    match = re.fullmatch(r"spare_(g\d+|ring)_(inv|nand2|nor2|aoi22|oai22|xor2|buf|flop)(?:_\d+)?", name)
    if match:
        spares[name] = (match.group(2), x, y)
if not spares:
    sys.exit("derive: no spare cells in the DEF")


def pin_places(net):
    """Places of the cells on a released net, its driver and its loads."""
    result = []
    if net in released_sim.drivers:
        result.append(places[released_sim.drivers[net][0]][1:])
    for instance, _ in released_sim.loads.get(net, []):
        if instance in places:
            result.append(places[instance][1:])
    return result


# Each new net is placed at the mean of the cells it joins: the drivers of its inputs, the loads
# moved onto it and the spares of the patch that read it. Spares are chosen in turn, nearest
# first, and the choice is made again from the new places until it settles.
readers = {}
for name, _, inputs in gates:
    for net in inputs:
        readers.setdefault(net, []).append(name)
for name, data, _ in flops:
    readers.setdefault(data, []).append(name)
moved = {}
for instance, pin, net in moves:
    moved.setdefault(net, []).append(places[instance][1:])

items = [(name, "flop", [data]) for name, data, _ in flops] + gates

# first estimate of each new net's place, from the released cells around it
estimate = {}
for _ in range(20):
    for name, function, inputs in items:
        points = list(moved.get(name, []))
        for net in inputs:
            if net in estimate:
                points.append(estimate[net])
            elif net not in new_nets:
                points.extend(pin_places(net)[:1])
        points.extend(estimate[reader] for reader in readers.get(name, []) if reader in estimate)
        if points:
            estimate[name] = (sum(point[0] for point in points) / len(points),
                              sum(point[1] for point in points) / len(points))
assignment = {}
for _ in range(6):
    taken = set()
    chosen = {}
    for name, function, inputs in items:
        points = list(moved.get(name, []))
        for net in inputs:
            if net in assignment:
                points.append(spares[assignment[net][0]][1:])
            elif net not in new_nets:
                points.extend(pin_places(net)[:1])
            elif net in estimate:
                points.append(estimate[net])
        for reader in readers.get(name, []):
            if reader in assignment:
                points.append(spares[assignment[reader][0]][1:])
            elif reader in estimate:
                points.append(estimate[reader])
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        options = MAPPINGS.get(function, [("flop", [["D"]])])
        best = None
        for rank, (kind, pins) in enumerate(options):
            for spare, (spare_kind, spare_x, spare_y) in spares.items():
                if spare_kind != kind or spare in taken:
                    continue
                if function == "flop" and not spare.startswith("spare_g"):
                    continue
                cost = abs(spare_x - x) + abs(spare_y - y) + 4.0 * rank
                if best is None or cost < best[0]:
                    best = (cost, spare, pins)
        if best is None:
            sys.exit(f"derive: no spare left for {name} ({function})")
        taken.add(best[1])
        chosen[name] = (best[1], best[2], round(math.hypot(spares[best[1]][1] - x, spares[best[1]][2] - y), 1))
    if chosen == assignment:
        break
    assignment = chosen

with open(arguments.spares, "w") as stream:
    for name, function, inputs in items:
        spare, pins, distance = assignment[name]
        if function == "flop":
            stream.write(f"flop {spare} D={inputs[0]} QN={name}\n")
            continue
        connections = [f"{pin}={net}" for group, net in zip(pins, inputs) for pin in group]
        output = "Y"
        stream.write(f"gate {spare} {' '.join(connections)} {output}={name}\n")
    for instance, pin, net in moves:
        stream.write(f"move {instance}/{pin} {net}\n")

with open(arguments.taken, "w") as stream:
    stream.write("# spare, function with its inputs and output net, distance from the mean of its pins\n")
    for name, function, inputs in items:
        spare, pins, distance = assignment[name]
        register = next((register for flop, _, register in flops if flop == name), None)
        what = f"{register} (QN on {name})" if register else f"{function} {' '.join(inputs)} -> {name}"
        stream.write(f"{spare} {what}, {distance} um from its pins\n")
        print(f"spare: {spare} {what}, {distance} um from its pins")
print(f"patch: {len(gates)} gates and {len(flops)} flops on spares, {len(moves)} pins moved")
