"""Count the DRC windows that sign-off runs covered, alone and together

With --def and --nets, also list the windows that the wires of the named nets cross, and fail while any
of them is not covered by the runs together.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# Via layers of the kit's layer map, V1 to V8, whose shapes are small enough to locate a window
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def window_square(path, width, height, columns, lines):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if info.layer in VIA_LAYERS and not box.empty():
            boxes.append(box)
    if not boxes:
        raise ValueError(f"{path} holds no via to locate it by")
    box = min(boxes, key=lambda each: each.area())
    centre = box.center()
    return (min(columns - 1, int(centre.x / (width / columns))), min(lines - 1, int(centre.y / (height / lines))))


def net_points(def_path, names):
    """Points along the routed wires of the named nets, in um, a micron apart or closer"""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if not units or start < 0 or end < 0:
        raise ValueError(f"{def_path} has no UNITS or NETS section")
    scale = float(units.group(1))
    found = {}
    for statement in text[start:end].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in names:
            continue
        points = []
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", re.sub(r"RECT\s*\([^)]*\)", "", statement))[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                if last is None and (x == "*" or y == "*"):
                    continue
                point = (last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale)
                if last is not None:
                    steps = max(1, int(math.hypot(point[0] - last[0], point[1] - last[1])))
                    points += [(last[0] + (point[0] - last[0]) * k / steps, last[1] + (point[1] - last[1]) * k / steps)
                               for k in range(steps)]
                points.append(point)
                last = point
        found[head.group(1)] = points
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--window", type=float, default=10.0, help="window pitch in um")
    parser.add_argument("--def", dest="def_path", help="DEF whose wires of the --nets to locate")
    parser.add_argument("--nets", help="file with one net name a line, such as an ECO's changed_nets.txt")
    arguments = parser.parse_args()
    width, height = arguments.die
    columns, lines = math.ceil(width / arguments.window), math.ceil(height / arguments.window)
    union = set()
    for run in arguments.runs:
        files = sorted(Path(run, "drc").glob("window*.gds"))
        squares = {window_square(path, width, height, columns, lines) for path in files}
        if not files or len(squares) != len(files):
            print(f"drc_windows: {run}: {len(files)} windows located in {len(squares)} squares, which must be equal")
            return 1
        markers = Path(run, "drc", "violations.txt")
        count = len(markers.read_text().splitlines()) if markers.is_file() else None
        if count is None:
            print(f"drc_windows: {run}: no violations.txt")
            return 1
        print(f"drc_windows: {run}: {len(squares)} windows, {len(squares - union)} not covered before, {count} markers")
        union |= squares
    print(f"drc_windows: {len(union)} of {columns * lines} windows covered together")
    if not arguments.nets:
        return 0
    names = {line.split()[0] for line in Path(arguments.nets).read_text().splitlines() if line.strip()}
    points = net_points(arguments.def_path, names)
    missing = sorted(names - {name for name, found in points.items() if found})
    if missing:
        print(f"drc_windows: no routed wire of {', '.join(missing)} in {arguments.def_path}")
        return 1
    crossed = {}
    for name, found in sorted(points.items()):
        for x, y in found:
            square = (min(columns - 1, int(x / (width / columns))), min(lines - 1, int(y / (height / lines))))
            crossed.setdefault(square, set()).add(name)
    for square in sorted(crossed):
        state = "covered" if square in union else "NOT covered"
        print(f"drc_windows: window {square} crossed by {len(crossed[square])} changed nets, {state}")
    uncovered = [square for square in crossed if square not in union]
    print(f"drc_windows: {len(crossed)} windows crossed by {len(names)} nets, {len(crossed) - len(uncovered)} covered")
    return 1 if uncovered else 0


if __name__ == "__main__":
    sys.exit(main())
