#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Shares of standard cells by threshold voltage.")
parser.add_argument("def_file", type=pathlib.Path, metavar="DEF")
parser.add_argument("--slvt-max", type=float, default=0.28)
parser.add_argument("--rvt-min", type=float, default=0.30)
parser.add_argument("--report", action="store_true", help="print the shares without judging them")
parser.add_argument("--exclude", metavar="PREFIX", help="leave out the instances whose names start with PREFIX")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"check_vt: {text}")


if not arguments.def_file.is_file():
    fail(f"no DEF {arguments.def_file}")
text = arguments.def_file.read_text()
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not section:
    fail(f"no COMPONENTS section in {arguments.def_file}")

# components
component = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.DOTALL)
flavour_of = re.compile(r"_ASAP7_75t_(R|L|SL)$")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
declared = int(section.group(1))
counts = collections.Counter()
excluded = 0
unplaced = 0
macros = 0
found = 0
for statement in section.group(2).split(";"):
    statement = statement.strip()
    if not statement:
        continue
    match = component.match(statement)
    if not match:
        fail(f"cannot parse: {' '.join(statement.split())[:120]}")
    found += 1
    if arguments.exclude and match.group(1).startswith(arguments.exclude):
        excluded += 1
        continue
    master = match.group(2)
    flavour = flavour_of.search(master)
    if not flavour:
        macros += 1
        continue
    if physical.match(master):
        counts["physical"] += 1
        continue
    counts[flavour.group(1)] += 1
    if not re.search(r"\+\s*(PLACED|FIXED)", match.group(3)):
        unplaced += 1
if found != declared:
    fail(f"{found} components read, {declared} declared")

cells = counts["R"] + counts["L"] + counts["SL"]
if cells == 0:
    fail(f"no standard cells in {arguments.def_file}")
shares = {flavour: counts[flavour] / cells for flavour in ("SL", "L", "R")}
print(f"check_vt: {cells} standard cells ({unplaced} unplaced), {counts['physical']} physical-only "
      f"cells and {macros} macros left out")
if arguments.exclude:
    if excluded == 0:
        fail(f"no instance starts with {arguments.exclude}")
    print(f"  {excluded} instances named {arguments.exclude}* left out")
for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
    print(f"  {name:4} {counts[flavour]:7d} {100 * shares[flavour]:5.1f}%")
if arguments.report:
    sys.exit(0)

faults = []
if shares["SL"] > arguments.slvt_max:
    faults.append(f"SLVT {100 * shares['SL']:.1f}% is above {100 * arguments.slvt_max:.0f}%")
if shares["R"] < arguments.rvt_min:
    faults.append(f"RVT {100 * shares['R']:.1f}% is below {100 * arguments.rvt_min:.0f}%")
if faults:
    fail(", ".join(faults))
print("check_vt: pass")
