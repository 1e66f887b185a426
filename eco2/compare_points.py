import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(
    description="compare the points that the RTL check leaves to random runs on the ECO and on its start")
parser.add_argument("released", help="points.txt of the RTL check on the released layout")
parser.add_argument("eco", help="points.txt of the RTL check on the ECO layout")
parser.add_argument("--untouched", nargs="+", default=["u_input", "u_ring"],
                    help="units that the ECO changes, which must have no point left")
arguments = parser.parse_args()


def read(path):
    points = set()
    for line in open(path):
        if not line.strip():
            continue
        match = re.match(r"undecided (\w+) (\S+)$", line.strip())
        if not match:
            sys.exit(f"compare_points: {path}: line not understood: {line.strip()}")
        points.add((match.group(1), match.group(2)))
    return points


def unit(point):
    return point[1].split(".", 1)[0]


released = read(arguments.released)
eco = read(arguments.eco)
for name, points in (("released", released), ("ECO", eco)):
    units = Counter(unit(point) for point in points)
    print(f"compare_points: {name}: {len(points)} points, " + ", ".join(f"{key} {units[key]}" for key in sorted(units)))

faults = [f"{kind} {name} is left in {unit((kind, name))}, which the ECO changes"
          for kind, name in sorted(eco) if unit((kind, name)) in arguments.untouched]
new_units = sorted({unit(point) for point in eco} - {unit(point) for point in released})
faults += [f"the ECO leaves points in {name}, where the released layout left none" for name in new_units]
only_eco = sorted(eco - released)
only_released = sorted(released - eco)
print(f"compare_points: {len(eco & released)} in both, {len(only_eco)} only on the ECO, "
      f"{len(only_released)} only on the released layout")
for kind, name in only_eco[:40]:
    print(f"  only on the ECO: {kind} {name}")
for kind, name in only_released[:40]:
    print(f"  only on the released layout: {kind} {name}")
for fault in faults:
    print(f"  {fault}")
if faults:
    sys.exit(f"compare_points: {len(faults)} faults")
print("compare_points: " + ("equal" if eco == released else "not equal, in units that the ECO does not change"))
