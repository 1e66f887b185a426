import os
import re
import sys
import time
from collections import Counter

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4 or not sys.argv[3].strip():
    sys.exit('usage: layout.py FINAL_DEF PICTURE "run NNN, commit HASH"')
definition, picture, run = sys.argv[1:4]
started = time.time()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "asap7_tech_1x_201209.lef",
    *(f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in "R L SL".split()),
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
]

# units in legend order, each with its colour and the name prefixes of its registers
units = [
    ("u_input", 0x1f77b4, ["u_input"]),
    ("u_sequencer", 0xff7f0e, ["u_sequencer"]),
    ("u_pileup", 0x2ca02c, ["u_pileup"]),
    ("u_filter", 0xd62728, ["u_filter"]),
    ("u_background", 0x9467bd, ["u_background"]),
    ("u_peak", 0x8c564b, ["u_peak"]),
    ("u_finalize", 0xe377c2, ["u_finalize"]),
    ("u_echo_fifo", 0xbcbd22, ["u_echo_fifo"]),
    ("u_passthrough", 0x17becf, ["u_passthrough"]),
    ("u_ring, u_ring_core", 0x0b3d91, ["u_ring", "u_ring_core"]),
    ("reset", 0x505050, ["u_reset_core", "u_reset_ring"]),
    ("clock tree", 0x8c8c8c, []),
    ("scan enable, other", 0xc4c4c4, []),
]
unit_of_prefix = {prefix: index for index, (_, _, prefixes) in enumerate(units) for prefix in prefixes}
RESET = len(units) - 3
CLOCK_TREE = len(units) - 2
OTHER = len(units) - 1

# sizes of sites and cells
sites = {}
masters = {}
for name in lefs:
    path = os.path.join(platform, "lef", name)
    kind = owner = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] in ("SITE", "MACRO"):
                kind, owner = words[0], words[1]
            elif words[:1] == ["SIZE"] and owner is not None:
                size = (float(words[1]), float(words[3]))
                (sites if kind == "SITE" else masters)[owner] = size
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == owner:
                owner = None
if not sites or not masters:
    sys.exit(f"no sites or cells read from {platform}/lef")

# final DEF, read in one pass
micron = None
die = None
rows = []
cells = []
macros = []
pins = []
nets = []
section = None
statement = ""
net = None
collecting = False
coordinate = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
placement = re.compile(r"\+\s+(?:PLACED|FIXED)\s+" + coordinate + r"\s+(\w+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(definition) as text:
    for line in text:
        stripped = line.strip()
        if section == "NETS":
            if stripped.startswith("- "):
                name, _, rest = stripped[2:].partition(" ")
                net = [name, [], False]
                nets.append(net)
                collecting = True
                stripped = rest
            elif stripped.startswith("END NETS"):
                section = None
                continue
            if net is None:
                continue
            if collecting:
                head, plus, _ = stripped.partition("+")
                net[1].extend(connection.findall(head))
                collecting = not plus and not stripped.endswith(";")
            if "+ USE CLOCK" in stripped:
                net[2] = True
            continue
        if section in ("COMPONENTS", "PINS"):
            if stripped.startswith("END "):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            found = placement.search(statement)
            if section == "COMPONENTS":
                if words[0] != "-" or found is None:
                    sys.exit(f"unplaced or unreadable component: {statement[:120]}")
                name, master = words[1], words[2]
                if not master.startswith(("FILLER", "TAPCELL", "DECAP")):
                    if master not in masters:
                        sys.exit(f"{name}: no LEF size for {master}")
                    entry = (name, master, int(found.group(1)), int(found.group(2)), found.group(3))
                    (macros if master.startswith("fakeram") else cells).append(entry)
            elif "+ SPECIAL" not in statement:
                shape = re.search(r"\+\s+LAYER\s+\S+\s+" + coordinate + r"\s+" + coordinate, statement)
                if found is None or shape is None:
                    sys.exit(f"unplaced or unreadable pin: {statement[:120]}")
                pins.append((words[1], int(found.group(1)), int(found.group(2))))
            statement = ""
            continue
        words = stripped.split()
        if not words:
            continue
        if words[0] == "UNITS":
            micron = int(words[3])
        elif words[0] == "DIEAREA":
            die = db.Box(*(int(value) for value in re.findall(r"-?\d+", stripped)[:4]))
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((words[2], x, y, count * step))
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
if micron is None or die is None or not rows or not cells or not pins or not nets:
    sys.exit(f"{definition}: missing UNITS, DIEAREA, ROW, COMPONENTS, PINS or NETS")
if len(macros) != 5:
    sys.exit(f"{definition}: {len(macros)} SRAM macros, 5 expected")

# spare cells, where the layout has them, in a colour of their own
SPARE = None
if any(cell[0].startswith("spare_") for cell in cells):
    units.insert(OTHER, ("spare cells", 0x000000, []))
    SPARE = OTHER
    OTHER += 1

# core and image bus band
site_height = round(sites[rows[0][0]][1] * micron)
core = db.Box(min(row[1] for row in rows), min(row[2] for row in rows),
              max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + site_height)
bus = sorted(y for name, x, y in pins if name.startswith("img_in"))
if len(bus) < 2:
    sys.exit(f"{definition}: no image bus pins")
bus_pitch = (bus[-1] - bus[0]) / (len(bus) - 1)
band = db.Box(core.left, round(bus[0] - bus_pitch / 2), core.right, round(bus[-1] + bus_pitch / 2))

# units of the named cells
index_of = {}
unit = []
for number, (name, master, x, y, orientation) in enumerate(cells + macros):
    index_of[name] = number
    prefix = name.split(".", 1)[0] if "." in name else None
    if prefix is not None:
        if prefix not in unit_of_prefix:
            sys.exit(f"{name}: unit {prefix} has no colour")
        unit.append(unit_of_prefix[prefix])
    elif name.startswith(("clkbuf", "clkload", "sram_clock_buffer")):
        unit.append(CLOCK_TREE)
    elif SPARE is not None and name.startswith("spare_"):
        unit.append(SPARE)
    else:
        unit.append(None)
named = sum(value is not None for value in unit[:len(cells)])

# the unit of combinational and repair cells is inferred from their nets
# Clock nets, scan nets and nets of more than 64 cells are left out, because they join cells of
# many units. The scan-enable buffers are left without a unit for the same reason.
maximum_fanout = 64
scan_pins = {"SI", "SE", "CLK"}
neighbours = [[] for _ in unit]
for name, members, clock in nets:
    members = [index_of[member] for member, pin in members if member in index_of and pin not in scan_pins]
    if clock or len(members) > maximum_fanout:
        continue
    for member in members:
        neighbours[member].append(members)

# the reset tree, from the reset synchronizers forward through buffers and inverters
driven = {}
for name, members, clock in nets:
    for member, pin in members:
        if pin in ("Y", "QN") and member in index_of:
            driven[index_of[member]] = [index_of[load] for load, load_pin in members
                                        if load in index_of and load_pin == "A"]
front = [number for number, value in enumerate(unit) if value == RESET]
while front:
    following = []
    for number in front:
        for load in driven.get(number, []):
            master = cells[load][1] if load < len(cells) else ""
            if unit[load] is None and master.startswith(("BUF", "INV")):
                unit[load] = RESET
                following.append(load)
    front = following

# clock buffers that the clock tree stage did not name
for name, members, clock in nets:
    if clock:
        for member, pin in members:
            number = index_of.get(member)
            if number is not None and pin == "Y" and unit[number] is None:
                unit[number] = CLOCK_TREE

inferred = [number for number, value in enumerate(unit) if value is None]


def vote(number, current):
    tally = Counter()
    for members in neighbours[number]:
        for member in members:
            value = current[member]
            if member != number and value is not None and value < CLOCK_TREE:
                tally[value] += 1
    if not tally:
        return None
    return max(tally, key=lambda value: (tally[value], -value))


# Each round spreads the units one cell further out from the named registers. Three more rounds
# then let every inferred cell vote again, now that all its neighbours have a unit.
rounds = 0
while True:
    update = {number: vote(number, unit) for number in inferred if unit[number] is None}
    update = {number: value for number, value in update.items() if value is not None}
    if not update:
        break
    rounds += 1
    for number, value in update.items():
        unit[number] = value
for _ in range(3):
    update = {number: vote(number, unit) for number in inferred}
    for number, value in update.items():
        if value is not None:
            unit[number] = value
unit = [OTHER if value is None else value for value in unit]

print(f"{len(cells)} cells, {named} named, {len(inferred)} inferred in {rounds} rounds")
print(f"{'unit':22s} {'cells':>6s} {'share':>6s} {'mean x':>7s} {'mean y':>7s}")
for index, (string, _, _) in enumerate(units):
    placed = [(x, y) for number, (_, _, x, y, _) in enumerate(cells) if unit[number] == index]
    mean_x = sum(x for x, y in placed) / max(len(placed), 1) / micron
    mean_y = sum(y for x, y in placed) / max(len(placed), 1) / micron
    print(f"{string:22s} {len(placed):6d} {100.0 * len(placed) / len(cells):5.1f}% {mean_x:7.1f} {mean_y:7.1f}")

# scratch layout
layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("picture")
layers = []


def layer(colour, edge=None):
    number = len(layers) + 1
    layers.append((number, colour, edge))
    return top.shapes(layout.layer(number, 0))


def um(value):
    return round(value * micron)


labels = []


def label(string, x, y, size, halign=db.Text.HAlignCenter, valign=db.Text.VAlignCenter, rotation=0):
    labels.append((string, x, y, size, halign, valign, rotation))


def frame(shapes, box, width):
    shapes.insert(db.Region(box.enlarged(width // 2)) - db.Region(box.enlarged(-(width - width // 2))))


unit_shapes = [layer(colour, colour) for _, colour, _ in units]
for number, (name, master, x, y, orientation) in enumerate(cells):
    width, height = (um(value) for value in masters[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    unit_shapes[unit[number]].insert(db.Box(x, y, x + width, y + height))

# spares that an ECO took, from its list of taken spares, ringed so that they show at this scale
taken_entry = None
if os.environ.get("TAKEN_SPARES"):
    taken = {line.split()[0] for line in open(os.environ["TAKEN_SPARES"])
             if line.strip() and not line.startswith("#")}
    taken_shapes = layer(0xff2a00, 0xff2a00)
    found = 0
    for name, master, x, y, orientation in cells:
        if name in taken:
            width, height = (um(value) for value in masters[master])
            frame(taken_shapes, db.Box(x, y, x + width, y + height).enlarged(um(1.2)), um(0.35))
            found += 1
    if found != len(taken):
        sys.exit(f"{definition}: {len(taken) - found} of the taken spares are not in the layout")
    taken_entry = (f"{found} spares taken by the ECO", taken_shapes, True)
    print(f"{found} taken spares ringed")

frame(layer(0x909090), core, um(0.15))
frame(layer(0x000000), die, um(0.3))
band_shapes = layer(0x000000)
frame(band_shapes, band, um(0.4))

# SRAM macros
sram = layer(0xe4e8ee, 0x2b2b2b)
banks = sorted((x, name) for name, master, x, y, orientation in macros if "template" not in name)
for name, master, x, y, orientation in macros:
    width, height = (um(value) for value in masters[master])
    box = db.Box(x, y, x + width, y + height)
    sram.insert(box)
    if "template" in name:
        short = "template\nstore"
    else:
        short = f"bank {[bank for _, bank in banks].index(name)}"
    label(short, box.center().x, box.center().y, 3.0)

# pins, as ticks outside the die edge, and a label per group
groups = [
    ("img_in", 0x0e8a99, ("img_in",)),
    ("img_out", 0x0e8a99, ("img_out",)),
    ("hist", 0x1f77b4, ("hist_",)),
    ("echo", 0x8f900f, ("echo_",)),
    ("ring", 0x0b3d91, ("ring_",)),
    ("clk, rst_n, scan, test_mode", 0x000000, ("clk", "rst_n", "scan_", "test_mode")),
]
tick = um(1.6)
gap = um(0.3)
half = um(0.03)
reach = gap + tick + um(0.5)
text_size = 2.6
grouped = 0
for group, colour, prefixes in groups:
    ticks = layer(colour, colour)
    members = [(x, y) for name, x, y in pins if name.startswith(prefixes)]
    grouped += len(members)
    if not members:
        sys.exit(f"{definition}: no pins of the group {group}")
    edges = Counter()
    for x, y in members:
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        edges[edge] += 1
        if edge == "west":
            ticks.insert(db.Box(die.left - gap - tick, y - half, die.left - gap, y + half))
        elif edge == "east":
            ticks.insert(db.Box(die.right + gap, y - half, die.right + gap + tick, y + half))
        elif edge == "south":
            ticks.insert(db.Box(x - half, die.bottom - gap - tick, x + half, die.bottom - gap))
        else:
            ticks.insert(db.Box(x - half, die.top + gap, x + half, die.top + gap + tick))
    edge = edges.most_common(1)[0][0]
    middle_x = (min(x for x, y in members) + max(x for x, y in members)) // 2
    middle_y = (min(y for x, y in members) + max(y for x, y in members)) // 2
    if edge == "west":
        label(group, die.left - reach, middle_y, text_size, valign=db.Text.VAlignBottom, rotation=1)
    elif edge == "east":
        label(group, die.right + reach, middle_y, text_size, valign=db.Text.VAlignBottom, rotation=3)
    elif edge == "south":
        label(group, middle_x, die.bottom - reach, text_size, valign=db.Text.VAlignTop)
    else:
        label(group, middle_x, die.top + reach, text_size, valign=db.Text.VAlignBottom)
if grouped != len(pins):
    sys.exit(f"{definition}: {len(pins) - grouped} pins in no group")

# legend and caption
side = reach + um(text_size + 1.0)
swatch = um(2.2)
row_pitch = um(4.2)
legend_top = die.bottom - reach - um(text_size + 4.0)
entries = [(string, shapes, False) for (string, _, _), shapes in zip(units, unit_shapes)]
entries.append(("image bus band", band_shapes, True))
if taken_entry:
    entries.append(taken_entry)

# Columns are filled top to bottom and spread over the picture's width. A character of the
# stroke font is taken as wide as it is high, which covers the wide lower-case letters.
columns = 4
legend_rows = (len(entries) + columns - 1) // columns
widths = []
for column in range(columns):
    strings = [string for string, _, _ in entries[column * legend_rows:(column + 1) * legend_rows]]
    widths.append(swatch + um(0.8) + um(text_size) * max(len(string) for string in strings))
spare = (die.width() + 2 * side - um(2.0) - sum(widths)) // (columns - 1)
lefts = [die.left - side + um(1.0) + sum(widths[:column]) + column * spare for column in range(columns)]
for position, (string, shapes, outline) in enumerate(entries):
    x = lefts[position // legend_rows]
    y = legend_top - (position % legend_rows) * row_pitch
    box = db.Box(x, y - swatch, x + swatch, y)
    if outline:
        frame(shapes, box.enlarged(-um(0.2)), um(0.4))
    else:
        shapes.insert(box)
    label(string, x + swatch + um(0.8), y - swatch // 2, text_size, halign=db.Text.HAlignLeft)
caption = legend_top - legend_rows * row_pitch - um(2.0)
lines = [
    (f"vanderhoof_hpu, final layout of {run}", 3.0),
    ("Standard cells by unit. The unit of unnamed cells is inferred from their nets.", text_size),
    ("Generated by doc/layout.py from the final DEF.", text_size),
]
for string, size in lines:
    label(string, die.left - side + um(1.0), caption, size, halign=db.Text.HAlignLeft, valign=db.Text.VAlignTop)
    caption -= um(size * 1.6)
area = db.Box(die.left - side, caption, die.right + side, die.top + side)
width = 1300
height = round(width * area.height() / area.width())

# The stroke font is one pixel wide at any size, so every text is drawn six times, up to a pixel
# apart, to stay legible when the picture is shown scaled down.
# the frame colour marks each text's origin with a dot, so it is the background's
text_shapes = layer(0x000000, 0xffffff)
pixel = area.width() / width
for string, x, y, size, halign, valign, rotation in labels:
    for shift_x, shift_y in ((0, 0), (0.5, 0), (1, 0), (0, 0.5), (0.5, 0.5), (1, 0.5)):
        text = db.Text(string, db.Trans(rotation, False, round(x + shift_x * pixel), round(y + shift_y * pixel)))
        text.size = um(size)
        text.halign = halign
        text.valign = valign
        text_shapes.insert(text)

# drawing
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("drawing-workers", "1")
for number, colour, edge in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.dither_pattern = 0
    if edge is None:
        properties.clear_frame_color()
    else:
        properties.frame_color = edge
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(picture, width, height, 0, 3, 0, area.to_dtype(layout.dbu), False)
print(f"{picture}: {width} x {height}, {time.time() - started:.0f} s")
