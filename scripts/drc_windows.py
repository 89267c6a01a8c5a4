"""Count the DRC windows that sign-off runs covered, alone and together"""

import argparse
import math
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--window", type=float, default=10.0, help="window pitch in um")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
