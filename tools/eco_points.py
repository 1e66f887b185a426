# Compare points where the released layout and the new synthesis differ, from eqcheck's report, one
# a line: "data REGISTER", "point NAME" for an output port or an instance pin, and "new REGISTER" or
# "removed REGISTER" for a register that has a partner in one design only, and "gate NAME" for a
# clock gate of the new synthesis alone.

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("output")
parser.add_argument("--exit-code", type=int, required=True)
arguments = parser.parse_args()

with open(arguments.report) as stream:
    report = json.load(stream)
exit_code = report.get("exit_code")
if exit_code != arguments.exit_code:
    sys.exit(f"report says exit {exit_code}, the checker returned {arguments.exit_code}")
reasons = [reason["code"] for reason in report.get("reasons") or []]
diagnosis = report.get("diagnosis") or {}

if exit_code not in (0, 1) and not (exit_code == 2 and reasons == ["unmatched-registers"]):
    sys.exit(f"unexpected end: exit {exit_code}, verdict {report.get('verdict')}, reasons {reasons}")
# The sweep stops at a fixed wall-clock time, about 3 s after it starts on these netlists, and no
# key of the job moves it. Under load it leaves points undecided, some of which may differ, or ends
# before it reports at all. Exit 3 tells the caller to run the checker again.
if exit_code == 2 and not diagnosis:
    print("no diagnosis in the report", file=sys.stderr)
    sys.exit(3)
if diagnosis.get("undecided"):
    print(f"{diagnosis['undecided']} points undecided", file=sys.stderr)
    sys.exit(3)
if diagnosis.get("open"):
    sys.exit(f"points left open: {diagnosis['open']}")

lines = set()
differences = list(diagnosis.get("failing") or [])
differences += (report.get("comparison") or {}).get("differences") or []
for difference in differences:
    point = difference.get("candidate") or difference.get("golden")
    if point is None:
        sys.exit(f"difference without a point: {difference}")
    register = re.fullmatch(r"(.+):data", point)
    if register:
        lines.add(f"data {register.group(1)}")
    elif ":" in point or " " in point:
        sys.exit(f"compare point not understood: {point}")
    else:
        lines.add(f"point {point}")

# A clock gate of the new synthesis alone is listed for the record; the cones find it again from
# the registers that it clocks.
for register in diagnosis.get("unmatched") or []:
    if register.get("cause") == "gate: a clock gate" and register.get("design") == "candidate":
        lines.add(f"gate {register['register']}")
        continue
    if register.get("cause") != "no partner":
        sys.exit(f"register unmatched for another cause: {register}")
    kind = {"candidate": "new", "golden": "removed"}.get(register.get("design"))
    if kind is None:
        sys.exit(f"unmatched register of no known design: {register}")
    lines.add(f"{kind} {register['register']}")

if exit_code == 2 and not any(line.split()[0] in ("new", "removed") for line in lines):
    sys.exit("exit 2 for unmatched registers, but none is listed")
if exit_code == 1 and not any(line.split()[0] in ("data", "point") for line in lines):
    sys.exit("exit 1, but no difference is listed")

with open(arguments.output, "w") as stream:
    for line in sorted(lines):
        print(line, file=stream)
counts = {}
for line in lines:
    counts[line.split()[0]] = counts.get(line.split()[0], 0) + 1
print("points: " + (", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "none differ"))
