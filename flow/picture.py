import glob
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

def_file, picture, platform, sram_lef = sys.argv[1:5]

WIDTH, HEIGHT = 900, 800

# GROUPS AND COLOURS
GROUPS = [
    ("lane 0", 0x1f5fbf),
    ("lane 1", 0x2ca02c),
    ("lane 2", 0xf08c00),
    ("lane 3", 0x8e44ad),
    ("vertical memory", 0x00b3c7),
    ("upper-left memory", 0xe7298a),
    ("upper-right memory", 0x9a9a00),
    ("minima memory", 0x8c4a2f),
    ("scheduler", 0xe00000),
    ("register port", 0x202020),
    ("top level", 0x5a5a5a),
    ("clock tree", 0xeedd82),
    ("buffers, ties", 0xc4c4c4),
    ("macros", 0x8a8a8a),
]

UNITS = {
    "u_scheduler": "scheduler",
    "u_memory_vertical": "vertical memory",
    "u_memory_upper_left": "upper-left memory",
    "u_memory_upper_right": "upper-right memory",
    "u_memory_minima": "minima memory",
    "u_register_port": "register port",
    "u_reset_core": "top level",
    "u_reset_register": "top level",
    "u_reset_core_register": "top level",
}

# CELL SIZES
sizes = {}
lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lef_files += sorted(glob.glob(f"{sram_lef}/RM_IHPSG13_*.lef"))
for lef_file in lef_files:
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))


def unit_of(name, master):
    if master.startswith("RM_IHPSG13"):
        return "macros"
    if name.startswith(("clkbuf", "clkload", "delaybuf")) or "_clone" in name:
        return "clock tree"
    lane = re.match(r"u_lane\[(\d+)\]", name)
    if lane:
        return f"lane {lane.group(1)}"
    prefix = name.split(".")[0]
    if prefix in UNITS:
        return UNITS[prefix]
    if "$_" in name:
        return "top level"
    return None


# DEF
dbu = 1000
die = db.DBox()
core = db.DBox()
cells = {}
nets = []
section = None
parts = []
with open(def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = db.DBox(*(int(words[i]) / dbu for i in (2, 3, 6, 7)))
            elif words[0] == "ROW":
                x, y = int(words[3]) / dbu, int(words[4]) / dbu
                step = int(words[11]) / dbu
                core += db.DBox(x, y, x + int(words[7]) * step, y + sizes[words[2]][1])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue

        parts.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(parts).replace("\\", "")
        parts = []

        if section == "COMPONENTS":
            name, master = text.split()[1:3]
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if placed and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
                cells[name] = (master, x, y, placed.group(3), unit_of(name, master))
        else:
            pins = re.findall(r"\( (\S+) \S+ \)", text.split("+")[0])
            members = [pin for pin in pins if pin in cells]
            if len(members) > 1:
                nets.append(members)


# UNITS OF UNNAMED LOGIC
# Synthesis flattens the design and combinational cells keep only a serial
# name (_123456_). Each takes the unit held by most of its neighbours on its
# nets, repeated until nothing changes, so that the vote reaches through
# logic cones and repair buffers. Only the serial names are drawn with it.
VOTERS = {group for group, colour in GROUPS} - {"clock tree", "buffers, ties", "macros"}
units = {name: cell[4] for name, cell in cells.items()}
inferred = {}
ballots = defaultdict(list)
for members in nets:
    fixed = defaultdict(int)
    for name in members:
        if units[name] in VOTERS:
            fixed[units[name]] += 1
    voters = [name for name in members if units[name] is None]
    weight = 1 / (len(members) - 1)
    for name in voters:
        ballots[name].append((fixed, voters, weight))

# Cells are updated one at a time with the latest labels, which converges,
# while a sweep over frozen labels can swap pairs of cells for ever.
for _ in range(30):
    changed = 0
    for name, nets_of_cell in ballots.items():
        ballot = defaultdict(float)
        for fixed, voters, weight in nets_of_cell:
            for unit, count in fixed.items():
                ballot[unit] += weight * count
            for other in voters:
                if other != name and other in inferred:
                    ballot[inferred[other]] += weight
        if not ballot:
            continue
        best = max(ballot, key=ballot.get)
        own = inferred.get(name)
        if best != own and ballot[best] > ballot.get(own, 0):
            inferred[name] = best
            changed += 1
    if not changed:
        break


# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {group: layout.layer(index, 0) for index, (group, colour) in enumerate(GROUPS)}
die_outline = layout.layer(len(GROUPS), 0)
core_outline = layout.layer(len(GROUPS) + 1, 0)
legend_text = layout.layer(len(GROUPS) + 2, 0)

for name, (master, x, y, orient, unit) in cells.items():
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if unit is None and re.fullmatch(r"_\d+_", name):
        unit = inferred.get(name)
    group = unit or "buffers, ties"
    top.shapes(layers[group]).insert(db.DBox(x, y, x + width, y + height))

for layer, box in ((die_outline, die), (core_outline, core)):
    corners = [box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1]
    top.shapes(layer).insert(db.DPath(corners, 0))

# LEGEND
legend_height = 112
margin = 8
scale = min((WIDTH - 2 * margin) / die.width(), (HEIGHT - legend_height - 2 * margin) / die.height())
pixel = 1 / scale
left = die.center().x - WIDTH / 2 * pixel
top_edge = die.top + margin * pixel
window = db.DBox(left, top_edge - HEIGHT * pixel, left + WIDTH * pixel, top_edge)

generator = db.TextGenerator.default_generator()
columns = [GROUPS[0:4], GROUPS[4:8], GROUPS[8:12], GROUPS[12:14]]
column_width = (WIDTH - 2 * margin) / 4
for column, entries in enumerate(columns):
    for row, (group, colour) in enumerate(entries):
        x = left + (margin + 4 + column * column_width) * pixel
        y = die.bottom - (margin + 10 + 24 * (row + 1)) * pixel
        top.shapes(layers[group]).insert(db.DBox(x, y, x + 16 * pixel, y + 16 * pixel))
        label = generator.text(group, layout.dbu, 13 * pixel / 0.8)
        label.move(db.DVector(x + 24 * pixel, y + 2 * pixel).to_itype(layout.dbu))
        top.shapes(legend_text).insert(label)

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def show(layer, fill, frame, pattern=0, width=1):  # pattern 0 solid, 1 hollow
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for index, (group, colour) in enumerate(GROUPS):
    if group == "macros":
        show(index, 0xdcdcdc, 0x606060)
    else:
        show(index, colour, colour)
show(len(GROUPS), 0x000000, 0x000000, 1, 2)
show(len(GROUPS) + 1, 0x909090, 0x909090, 1, 1)
show(len(GROUPS) + 2, 0x000000, 0x000000, 0, 0)

view.max_hier()
view.save_image_with_options(picture, WIDTH, HEIGHT, 0, 3, 0, window, False)
