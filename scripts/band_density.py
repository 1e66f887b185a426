#!/usr/bin/env python3
"""Standard-cell density of the floorplan's bands, from a placed DEF and the LEF views."""
import glob
import os
import re
import sys

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
lefs = [lef for lef in lefs if os.path.exists(lef)]
if len(lefs) != 3:
    sys.exit("band_density: expected the three ASAP7 cell LEFs, found %d" % len(lefs))

# cell sizes
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = float(found.group(1)) * float(found.group(2))

def_path = sys.argv[1]
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# macros and the bus band under them
macros = []
cells = []
component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for name, master, x, y, orientation in component.findall(text):
    x = float(x) / units
    y = float(y) / units
    if master.startswith("fakeram"):
        macros.append((name, x, y))
    elif master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        cells.append((master, x, y))
if len(macros) != 5 or not cells:
    sys.exit("band_density: found %d macros and %d cells in %s" % (len(macros), len(cells), def_path))

pins = re.findall(r"- img_in_data\[\d+\] \+ NET [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text)
if len(pins) != 256:
    sys.exit("band_density: found %d img_in_data pins" % len(pins))
band_bottom = min(float(pin) for pin in pins) / units
band_top = max(float(pin) for pin in pins) / units
sram_bottom = min(y for _, _, y in macros)
sram_east = max(x for _, x, _ in macros) + 16.72

bands = {
    "north, beside the SRAM row": (sram_east, sram_bottom, die[2], die[3]),
    "bus band": (die[0], band_bottom, die[2], band_top),
    "south": (die[0], die[1], die[2], band_bottom),
}
row_height = 0.27
for band, (west, south, east, north) in bands.items():
    area = sum(sizes[master] for master, x, y in cells if west <= x < east and south <= y + row_height / 2 < north)
    print("%-28s %7.1f um2 of cells in %7.1f um2: %5.1f%%" %
          (band, area, (east - west) * (north - south), 100.0 * area / ((east - west) * (north - south))))
