# ccalf GDS check of the rerouted vias

import re
import sys

import pya

# Cut rectangles of each via, in microns, from the technology LEF and the DEF's own vias
cut_rects = {}
with open(lef) as handle:
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", handle.read(), re.M | re.S):
        for layer, rect in re.findall(r"LAYER (V\d+) ;\s*RECT ([-\d.\s]+);", body):
            cut_rects.setdefault(name, []).append((layer, [float(value) for value in rect.split()]))
with open(design) as handle:
    text = handle.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias.group(1) if vias else "", re.M | re.S):
    for layer, x1, y1, x2, y2 in re.findall(r"RECT (V\d+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
        cut_rects.setdefault(name, []).append((layer, [float(v) / units for v in (x1, y1, x2, y2)]))

# Via placements of the changed nets in the DEF
with open(nets) as handle:
    wanted = {line.strip() for line in handle if line.strip()}
nets_body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
placements = []
for name, entry in re.findall(r"^\s*- (\S+)(.*?;)\s*$", nets_body, re.M | re.S):
    if name not in wanted:
        continue
    for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", entry):
        if via in ("RECT", "MASK"):
            continue
        if via not in cut_rects:
            sys.exit(f"gds-vias: ERROR via {via} of {name} has no cut rectangle in the LEF or the DEF")
        placements.append((name, via, float(x) / units, float(y) / units))
if not placements:
    sys.exit(f"gds-vias: ERROR the changed nets of {design} hold no via")

# GDS layer of each cut layer, from the kit's layer map
with open(lyt) as handle:
    layer_map = dict((name, (int(number), int(datatype))) for name, number, datatype
                     in re.findall(r"'(V\d+) : (\d+)/(\d+)'", handle.read()))
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Look for a cut shape under the middle of every cut of every via
missing = 0
for name, via, x, y in placements:
    for layer, (x1, y1, x2, y2) in cut_rects[via]:
        index = layout.find_layer(*layer_map[layer])
        middle = pya.DPoint(x + (x1 + x2) / 2, y + (y1 + y2) / 2)
        probe = pya.DBox(middle, middle).enlarged(0.001, 0.001)
        found = index is not None and not top.begin_shapes_rec_touching(index, probe).at_end()
        if not found:
            print(f"gds-vias: ERROR no {layer} shape of {via} of {name} at ({x:.3f}, {y:.3f})")
            missing += 1
print(f"gds-vias: {len(placements)} vias of {len(wanted)} changed nets, {missing} missing in {gds}")
sys.exit(1 if missing else 0)
