#!/usr/bin/env python3
"""Static drop by band, from the voltage files of the sign-off's IR check and a placed DEF."""
import csv
import pathlib
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: ir_by_band.py IR_FOLDER DEF")
folder = pathlib.Path(sys.argv[1])
text = pathlib.Path(sys.argv[2]).read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pins = [float(y) / units for y in re.findall(r"- img_in_data\[\d+\] \+ NET [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text)]
if len(pins) != 256:
    sys.exit("ir_by_band: found %d img_in_data pins in %s" % (len(pins), sys.argv[2]))
bottom, top = min(pins), max(pins)
supply = 0.7


def band_of(y):
    return "north" if y > top else ("bus band" if y >= bottom else "south")


print("%-9s %-9s %8s %9s %9s  %s" % ("net", "band", "pins", "mean", "worst", "worst at (x, y) um"))
for net in ("VDD", "VSS"):
    path = folder / ("%s.voltage.csv" % net)
    if not path.is_file():
        sys.exit("ir_by_band: no %s" % path)
    drops = {}
    for row in csv.DictReader(path.open()):
        try:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        except (KeyError, ValueError):
            sys.exit("ir_by_band: cannot read %s: %s" % (path, row))
        drop = supply - volts if net == "VDD" else volts
        drops.setdefault(band_of(y), []).append((drop, x, y))
    if set(drops) != {"north", "bus band", "south"}:
        sys.exit("ir_by_band: %s has no pins in %s" % (path, {"north", "bus band", "south"} - set(drops)))
    for band in ("north", "bus band", "south"):
        values = drops[band]
        worst = max(values)
        mean = sum(value for value, _, _ in values) / len(values)
        print("%-9s %-9s %8d %8.2f%% %8.2f%%  (%.1f, %.1f)" % (net, band, len(values), 100 * mean / supply,
                                                           100 * worst[0] / supply, worst[1], worst[2]))
