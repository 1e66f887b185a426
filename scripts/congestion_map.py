#!/usr/bin/env python3
"""Global-route demand by gcell, layer and band, from the route guides and the placed DEF."""
import collections
import re
import sys

import numpy

if len(sys.argv) != 3:
    sys.exit("usage: congestion_map.py GUIDES DEF")
guides_path, def_path = sys.argv[1:]

# bands from the DEF: the bus pins give the bus band, the SRAMs the north band
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
pins = [float(y) / units for y in re.findall(r"- img_in_data\[\d+\] \+ NET [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text)]
if len(pins) != 256:
    sys.exit("congestion_map: found %d img_in_data pins in %s" % (len(pins), def_path))
band = (min(pins), max(pins))
pitch = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
horizontal = {"M2", "M4", "M6"}
adjustment = 0.25

# guides: one rectangle of gcells per net and layer
rectangles = []
net = None
for line in open(guides_path):
    fields = line.split()
    if len(fields) == 1 and fields[0] not in "()":
        net = fields[0]
    elif len(fields) == 5 and fields[4] in pitch:
        rectangles.append((net, [float(value) / units for value in fields[:4]], fields[4]))
if not rectangles:
    sys.exit("congestion_map: no guides in %s" % guides_path)
size = collections.Counter(round(min(box[2] - box[0], box[3] - box[1]), 4) for _, box, _ in rectangles).most_common(1)[0][0]
columns = int(numpy.ceil(die[2] / size))
rows = int(numpy.ceil(die[3] / size))
demand = {layer: numpy.zeros((rows, columns)) for layer in pitch}
# A guide along its layer's direction holds one track in every gcell that it spans; a guide of one
# gcell holds only vias and pin access.
for _, (x0, y0, x1, y1), layer in rectangles:
    along = (x1 - x0) if layer in horizontal else (y1 - y0)
    if along < 1.5 * size:
        continue
    demand[layer][int(round(y0 / size)):int(round(y1 / size)), int(round(x0 / size)):int(round(x1 / size))] += 1
capacity = {layer: (1 - adjustment) * size / pitch[layer] for layer in pitch}
print("congestion_map: %d guides, gcells of %.3f um, %d x %d" % (len(rectangles), size, columns, rows))

# usage by band and layer, in the gcells of each band
centres = (numpy.arange(rows) + 0.5) * size
bands = (("north", centres > band[1]), ("bus band", (centres >= band[0]) & (centres <= band[1])), ("south", centres < band[0]))
print("%-10s" % "band" + "".join("%16s" % layer for layer in pitch))
for name, selected in bands:
    cells = ["%6.1f%% / %4.0f%%" % (100 * demand[layer][selected].mean() / capacity[layer],
                                      100 * demand[layer][selected].max() / capacity[layer]) for layer in pitch]
    print("%-10s" % name + "".join("%16s" % cell for cell in cells))
print("(mean / fullest gcell, against the tracks left after the %d%% adjustment)" % (100 * adjustment))

# tiles of 8 x 8 gcells, since each guide is a gcell wider than its wire
tile = 8
tile_rows = rows // tile
tile_columns = columns // tile
def tiles(layer):
    cut = demand[layer][:tile_rows * tile, :tile_columns * tile]
    return cut.reshape(tile_rows, tile, tile_columns, tile).mean(axis=(1, 3)) / capacity[layer]

print("fullest tiles of %.2f um:" % (tile * size))
entries = []
for layer in pitch:
    usage = tiles(layer)
    for row in range(tile_rows):
        for column in range(tile_columns):
            entries.append((usage[row, column], layer, column * tile * size, row * tile * size))
for share, layer, x, y in sorted(entries, reverse=True)[:10]:
    print("  %s at (%.1f, %.1f) um: %.0f%%" % (layer, x, y, 100 * share))

# M4 map, one character a tile: . under 30%, then a digit for each tenth, # at 100% and over
print("M4 usage by tile, north at the top (. under 30%, 3 to 9 for 30% to 99%, # full):")
usage = tiles("M4")
for row in range(tile_rows - 1, -1, -1):
    centre = (row + 0.5) * tile * size
    line = "".join("." if share < 0.3 else ("#" if share >= 1 else str(int(share * 10))) for share in usage[row])
    print("  %5.1f %s%s" % (row * tile * size, line, "  bus band" if band[0] <= centre <= band[1] else ""))
