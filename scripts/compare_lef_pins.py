"""Compare the pins of two abstracts: names, directions, uses, layers and shapes must all match."""

import argparse
import re
import sys


def read_pins(path):
    pins = {}
    name = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
                pins[name] = {"shapes": []}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                name = None
            elif words[0] in ("DIRECTION", "USE"):
                pins[name][words[0]] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
                pins[name]["shapes"].append((layer, tuple(round(float(n), 4) for n in numbers)))
    for pin in pins.values():
        pin["shapes"].sort()
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("released")
parser.add_argument("abstract")
arguments = parser.parse_args()

released = read_pins(arguments.released)
abstract = read_pins(arguments.abstract)
faults = []
if not released or not abstract:
    faults.append(f"no pins read: {len(released)} released, {len(abstract)} in the abstract")
for name in sorted(set(released) | set(abstract)):
    if name not in abstract:
        faults.append(f"{name} is missing from the abstract")
    elif name not in released:
        faults.append(f"{name} is not in the released abstract")
    elif released[name] != abstract[name]:
        faults.append(f"{name} differs: released {released[name]}, abstract {abstract[name]}")

if faults:
    print(f"compare_lef_pins: {len(faults)} faults")
    for fault in faults[:20]:
        print(f"  {fault}")
    sys.exit(1)
print(f"compare_lef_pins: {len(abstract)} pins of {arguments.abstract} equal those of {arguments.released}")
