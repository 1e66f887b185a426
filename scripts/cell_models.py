#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(
    description="Write simulation models of the ASAP7 cells in every Vt flavour.")
parser.add_argument("models", type=pathlib.Path, help="folder of the platform's RVT models")
parser.add_argument("output", type=pathlib.Path, help="folder for the flavoured copies")
arguments = parser.parse_args()

sources = sorted(arguments.models.glob("asap7sc7p5t_*_RVT_TT_*.v"))
sources.append(arguments.models / "empty.v")
groups = {re.sub(r"_RVT_TT_.*", "", path.name) for path in sources[:-1]}
missing = {"asap7sc7p5t_AO", "asap7sc7p5t_INVBUF", "asap7sc7p5t_OA",
           "asap7sc7p5t_SEQ", "asap7sc7p5t_SIMPLE"} - groups
if missing or not sources[-1].is_file():
    sys.exit(f"cell_models: missing models in {arguments.models}: {sorted(missing) or 'empty.v'}")

text = "\n".join(path.read_text() for path in sources)

# The netlists are simulated without specify blocks, so a flop would change its output in the
# same time step as the edge and race the flops behind a clock gate. Each flop output is
# delayed by 10 ps to avoid that.
flop_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
text, delayed = flop_output.subn(r"\1buf #(0.01) (\2, \3);", text)
if delayed < 20:
    sys.exit(f"cell_models: only {delayed} flop outputs found to delay")

arguments.output.mkdir(parents=True, exist_ok=True)
for flavour in ("R", "L", "SL"):
    renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
    (arguments.output / f"asap7_{flavour}.v").write_text(renamed)
modules = len(re.findall(r"^module ", text, re.MULTILINE))
print(f"cell_models: {modules} cells in each of R, L and SL, {delayed} flop outputs delayed")
