# ccalf unit map

import collections
import re

import pya

# Unit colours, in legend order
UNITS = [
    ("sample_in", "#1f77b4"),
    ("linebuf", "#17becf"),
    ("window", "#9467bd"),
    ("lanes", "#2ca02c"),
    ("flush", "#e6c200"),
    ("statbuf", "#ff7f0e"),
    ("decide", "#d62728"),
    ("result_out", "#e377c2"),
    ("ahb", "#8c564b"),
    ("cfg_sync", "#7b4173"),
    ("refbus", "#000000"),
]
BUFFERS = "buffers"
BUFFER_COLOUR = "#c4c4c4"
INK = "#303030"
WIDTH = 760
GROW = 0.3
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
SRAM_NAME = re.compile(r"u_(lb|st)([0-9])\.u_ram$")
STAGE_NAME = re.compile(r"^u_refbus\.stage_([ab])_")
SPARE_NAME = re.compile(r"^spare_(c[0-9]+)_")
SPARE_COLOUR = "#39e639"

# Read the cell sizes and output pins from the LEFs
sizes = {}
outputs = collections.defaultdict(set)
for path in lefs.split():
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
print(f"units: {len(sizes)} macros from {len(lefs.split())} LEF files")

# Read the placed instances and the nets of the DEF, up to the routes of each net
names, masters, boxes = [], [], []
index = {}
nets = []
die = None
with open(design) as deff:
    section = None
    statement = []
    in_routes = False
    for line in deff:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = pya.DBox(*(float(words[i]) / dbu for i in (2, 3, 6, 7)))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
        elif section == "COMPONENTS":
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if "(" not in statement:
                statement = []
                continue
            name, master = statement[1], statement[2]
            place = statement.index("(")
            x, y = float(statement[place + 1]) / dbu, float(statement[place + 2]) / dbu
            width, height = sizes[master]
            if statement[place + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            index[name] = len(names)
            names.append(name)
            masters.append(master)
            boxes.append(pya.DBox(x, y, x + width, y + height))
            statement = []
        elif in_routes:
            if words[:2] == ["+", "USE"] and len(words) > 2:
                nets[-1][1] = words[2] == "CLOCK"
            in_routes = words[-1] != ";"
        else:
            statement.extend(words)
            if "+" not in words and words[-1] != ";":
                continue
            cut = statement.index("+") if "+" in statement else len(statement) - 1
            pins = [(statement[i + 1], statement[i + 2]) for i in range(2, cut - 3)
                    if statement[i] == "(" and statement[i + 3] == ")"]
            use = statement[cut:cut + 3]
            nets.append([pins, use == ["+", "USE", "CLOCK"]])
            in_routes = words[-1] != ";"
            statement = []
print(f"units: {len(names)} instances and {len(nets)} nets from {design}")

# Class every cell by the first level of its name: units, buffers or unnamed
unit_names = [unit for unit, _ in UNITS]
classes = [None] * len(names)
srams = {}
stages = []
clusters = collections.defaultdict(list)
for number, name in enumerate(names):
    master = masters[number]
    if PHYSICAL.match(master):
        classes[number] = "physical"
        continue
    match = SPARE_NAME.match(name)
    if match:
        clusters[match.group(1)].append(boxes[number])
        classes[number] = "spare"
        continue
    match = SRAM_NAME.search(name)
    if match:
        srams[("LB" if match.group(1) == "lb" else "ST") + match.group(2)] = boxes[number]
        classes[number] = "sram"
        continue
    match = re.match(r"^\\?u_([a-z_]+)\.", name)
    if match and match.group(1) in unit_names:
        classes[number] = match.group(1)
        if STAGE_NAME.match(name):
            stages.append(number)
    elif not re.fullmatch(r"_[0-9]+_", name):
        classes[number] = BUFFERS
if len(srams) != 6:
    raise RuntimeError(f"units: expected six SRAMs u_lb0..2 and u_st0..2, found {sorted(srams)}")
if not stages:
    raise RuntimeError("units: no crossing-bus stage registers u_refbus.stage_a_* or stage_b_*")

# Link drivers to the cells they feed, without clock, scan and high-fanout nets
fanin = collections.defaultdict(list)
fanout = collections.defaultdict(list)
for pins, clock in nets:
    if clock or len(pins) > 64:
        continue
    driver = None
    sinks = []
    for cell, pin in pins:
        number = index.get(cell)
        if number is None:
            continue
        if pin in outputs[masters[number]]:
            driver = number
        elif pin not in ("SI", "SE", "CLK"):
            sinks.append(number)
    if driver is None:
        continue
    for sink in sinks:
        fanin[sink].append(driver)
        fanout[driver].append(sink)

# Give each unnamed cell the unit of the registers it feeds, nearest first, through repair buffers. A cell
# that feeds none takes the unit of its drivers.
units = [cls if cls in unit_names else None for cls in classes]
passable = {number for number, cls in enumerate(classes) if cls is None or cls == BUFFERS}
for links in (fanin, fanout):
    frontier = [number for number, unit in enumerate(units) if unit]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for number in frontier:
            for other in links[number]:
                if other in passable and units[other] is None:
                    votes[other][units[number]] += 1
        for other, count in votes.items():
            units[other] = count.most_common(1)[0][0]
        frontier = list(votes)
unplaced = 0
for number, cls in enumerate(classes):
    if cls is None:
        if units[number] is None:
            unplaced += 1
        classes[number] = units[number] or BUFFERS

# Count each class
counts = collections.Counter(classes)
for unit in unit_names + [BUFFERS]:
    print(f"units: {unit:<10} {counts[unit]:6d} cells")
print(f"units: {unplaced} unnamed cells reach no unit and are drawn as buffers")
print(f"units: {counts['spare']} spare cells in {len(clusters)} clusters")

# Paint layers, bottom first: fill colour, and frame colour and width for outlined shapes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ccalf_units")
colours = dict(UNITS, **{BUFFERS: BUFFER_COLOUR})
paints = [(cls, colours[cls], None) for cls in [BUFFERS] + unit_names]
paints += [("sram", "#eeeeee", INK), ("stage", "#000000", None), ("cluster", SPARE_COLOUR, INK),
           ("backing", "#ffffff", None),
           ("ink", INK, None), ("frame", INK, None)]
layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(paints)}

# Widen each cell by 0.3 um either side, under a pixel, so that its row reads as an area and not as streaks
regions = collections.defaultdict(pya.Region)
for number, cls in enumerate(classes):
    if cls in colours:
        regions[cls].insert(boxes[number].to_itype(layout.dbu))
for cls, region in regions.items():
    top.shapes(layers[cls]).insert(region.sized(int(GROW / layout.dbu), 0))

# Draw the stage registers 0.6 um wider either side, so that each column stays visible, and label them
text = pya.TextGenerator.default_generator()
columns = collections.defaultdict(list)
for number in stages:
    box = boxes[number]
    top.shapes(layers["stage"]).insert(pya.DBox(box.left - 0.6, box.bottom, box.right + 0.6, box.top))
    columns[STAGE_NAME.match(names[number]).group(1)].append(box)
for stage, column in sorted(columns.items()):
    x = sum(box.center().x for box in column) / len(column)
    y = max(box.top for box in column) + 1.5
    label = text.text(f"stage {stage}", layout.dbu, 5.0)
    label.move(int(x / layout.dbu - label.bbox().center().x), int(y / layout.dbu))
    top.shapes(layers["ink"]).insert(label)
    top.shapes(layers["backing"]).insert(label.bbox().enlarged(800, 800))

# Mark each spare cluster by a square of 4 um around the middle of its cells
for cluster, cells in sorted(clusters.items()):
    bound = pya.DBox()
    for box in cells:
        bound += box
    middle = bound.center()
    top.shapes(layers["cluster"]).insert(pya.DBox(middle.x - 2.0, middle.y - 2.0, middle.x + 2.0, middle.y + 2.0))

# Label the SRAMs and outline the die
for name, box in srams.items():
    top.shapes(layers["sram"]).insert(box)
    label = text.text(name, layout.dbu, 10.0)
    label.move(int(box.center().x / layout.dbu - label.bbox().center().x),
               int(box.center().y / layout.dbu - label.bbox().center().y))
    top.shapes(layers["ink"]).insert(label)
corners = [die.p1, pya.DPoint(die.left, die.top), die.p2, pya.DPoint(die.right, die.bottom), die.p1]
top.shapes(layers["frame"]).insert(pya.DPath(corners, 0.4))

# Add the legend below the die, in three rows
legend = unit_names + [BUFFERS] + (["cluster"] if clusters else [])
for number, cls in enumerate(legend):
    x = die.left + (number // 3) * (die.width() + 4.0) / 5
    y = die.bottom - 10.0 - (number % 3) * 9.0
    top.shapes(layers[cls]).insert(pya.DBox(x, y, x + 6.0, y + 6.0))
    label = text.text("spare cluster" if cls == "cluster" else cls, layout.dbu, 5.5)
    label.move(int((x + 8.5) / layout.dbu), int((y + 0.3) / layout.dbu))
    top.shapes(layers["ink"]).insert(label)

# Render each layer in solid fill, later layers over earlier ones
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (name, fill, frame) in enumerate(paints):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.width = 1 if frame else 0
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Oversample twice, for smooth labels
area = top.dbbox().enlarged(2.0, 2.0)
height = int(round(WIDTH * area.height() / area.width()))
view.save_image_with_options(output, WIDTH, height, 0, 2, 0, area, False)
print(f"units: wrote {output}, {WIDTH} x {height} pixels")
