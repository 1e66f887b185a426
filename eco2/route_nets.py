import argparse
import re
import sys

parser = argparse.ArgumentParser(description="nets and blockages for the next route of the patch, from a rule check")
parser.add_argument("report", help="violations of the rule check")
parser.add_argument("nets", help="the patch's nets, extended in place")
parser.add_argument("blockages", help="blockages of the scratch route, extended in place")
parser.add_argument("def_file", help="patched DEF, for the neighbours' wiring and use")
parser.add_argument("--held", nargs="+", default=["M6", "M7", "M8", "M9"])
parser.add_argument("--margin", type=float, default=0.05, help="um added round a blocked violation")
arguments = parser.parse_args()

nets = {line.strip() for line in open(arguments.nets) if line.strip()}

# neighbours that stay: clock nets, and nets with wiring on a held layer
fixed = set()
section = False
current = None
held = re.compile(r"\b(" + "|".join(arguments.held) + r")\b")
for line in open(arguments.def_file):
    if line.startswith("NETS "):
        section = True
        continue
    if line.startswith("END NETS"):
        break
    if not section:
        continue
    if line.lstrip().startswith("- "):
        current = line.split()[1].replace("\\", "")
    if current and (held.search(line) or "USE CLOCK" in line):
        fixed.add(current)

violations = []
for block in open(arguments.report).read().split("violation type:")[1:]:
    sources = re.findall(r"net:(\S+)", block)
    box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
    if not sources or not box:
        sys.exit(f"route_nets: violation not understood: {block.strip()[:160]}")
    violations.append((block.split("\n")[0].strip(), sources, box.groups()))

added = set()
blocked = []
stuck = []
for kind, sources, box in violations:
    if not set(sources) & nets:
        stuck.append(f"{kind} between {' '.join(sources)}, which the patch does not touch")
        continue
    others = {source for source in sources if source not in nets and source not in ("VDD", "VSS")}
    movable = others - fixed
    if movable:
        added |= movable
    elif others or set(sources) & {"VDD", "VSS"}:
        x1, y1, x2, y2, layer = box
        margin = arguments.margin
        blocked.append(f"{layer} {float(x1) - margin:.3f} {float(y1) - margin:.3f} "
                       f"{float(x2) + margin:.3f} {float(y2) + margin:.3f}")
    else:
        stuck.append(f"{kind} between patch nets {' '.join(sources)}")
print(f"route: {len(violations)} violations, {len(added)} neighbouring nets to route again, "
      f"{len(blocked)} places blocked")
for line in stuck:
    print(f"route: {line}")
if stuck:
    sys.exit(1)
if added:
    with open(arguments.nets, "w") as stream:
        stream.write("\n".join(sorted(nets | added)) + "\n")
if blocked:
    with open(arguments.blockages, "a") as stream:
        stream.write("\n".join(blocked) + "\n")
sys.exit(3 if violations else 0)
