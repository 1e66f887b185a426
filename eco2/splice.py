import argparse
import re
import sys

parser = argparse.ArgumentParser(description="splice the routed patch nets into the patched DEF")
parser.add_argument("patched", help="DEF of the netlist edit, with the released wiring")
parser.add_argument("routed", help="DEF of the scratch session, with the patch routed")
parser.add_argument("nets", help="names of the patch's nets")
parser.add_argument("output")
arguments = parser.parse_args()

names = {line.strip() for line in open(arguments.nets) if line.strip()}


def sections(path):
    """Lines of a DEF, and the entries of its VIAS and NETS sections by name."""
    lines = open(path).read().split("\n")
    entries = {"VIAS": {}, "NETS": {}}
    section = None
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("VIAS", "NETS"):
            section = words[0]
            continue
        if words[:2] in (["END", "VIAS"], ["END", "NETS"]):
            section = None
            continue
        if section is None:
            continue
        if line.lstrip().startswith("- "):
            current = line.split()[1].replace("\\", "")
            entries[section][current] = [index, index]
        if current is not None:
            entries[section][current][1] = index
            if line.rstrip().endswith(";"):
                current = None
    return lines, entries


patched_lines, patched = sections(arguments.patched)
routed_lines, routed = sections(arguments.routed)

missing = sorted(names - set(routed["NETS"]))
if missing:
    sys.exit(f"splice: nets not in the routed DEF: {' '.join(missing[:10])}")
missing = sorted(names - set(patched["NETS"]))
if missing:
    sys.exit(f"splice: nets not in the patched DEF: {' '.join(missing[:10])}")

# the routed entries, with their connections checked against the patched ones
replacements = {}
vias_used = set()
for name in names:
    first, last = routed["NETS"][name]
    entry = routed_lines[first:last + 1]
    old_first, old_last = patched["NETS"][name]
    old = patched_lines[old_first:old_last + 1]
    pins = lambda text: sorted(re.findall(r"\( (\S+) (\S+) \)", " ".join(text).split("+")[0]))
    if pins(entry) != pins(old):
        sys.exit(f"splice: {name} joins other pins in the routed DEF")
    if "ROUTED" not in " ".join(entry) and len(pins(entry)) > 1:
        sys.exit(f"splice: {name} is not routed")
    replacements[old_first] = (old_last, entry)
    for line in entry:
        for via in re.findall(r"\)\s+(\S+)\s*$", line) + re.findall(r"\)\s+(\S+)\s+[NSEFW]{1,2}\s*$", line):
            vias_used.add(via)

# vias that the router made for the patch and the patched DEF lacks
new_vias = sorted(via for via in vias_used if via in routed["VIAS"] and via not in patched["VIAS"])

output = []
index = 0
count_pattern = re.compile(r"^VIAS (\d+) ;")
while index < len(patched_lines):
    line = patched_lines[index]
    match = count_pattern.match(line)
    if match and new_vias:
        output.append(f"VIAS {int(match.group(1)) + len(new_vias)} ;")
        index += 1
        continue
    if line.startswith("END VIAS"):
        for via in new_vias:
            first, last = routed["VIAS"][via]
            output.extend(routed_lines[first:last + 1])
    if index in replacements:
        last, entry = replacements[index]
        output.extend(entry)
        index = last + 1
        continue
    output.append(line)
    index += 1

with open(arguments.output, "w") as stream:
    stream.write("\n".join(output))
print(f"splice: {len(replacements)} nets replaced, {len(new_vias)} vias added")
