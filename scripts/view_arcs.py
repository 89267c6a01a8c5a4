#!/usr/bin/env python3
# Port arcs of a timing view against the full path search

import argparse
import math
import re
import sys
from pathlib import Path

# A difference below this is the rounding of the two files
TOLERANCE_PS = 0.05

KINDS = {"setup_rising": "setup", "hold_rising": "hold"}

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(rise|fall)_constraint\((\w+)\)\s*\{')
VALUES = re.compile(r'^(\s*values\()(.*)$')


def read_margins(path):
    """Margins of the path search: (port, clock, side, edge) to ps, or None where no path exists."""
    margins = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["port", "clock", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path} line {number}: {line.strip()!r}")
            port, clock = words[:2]
            for (side, edge), word in zip((("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")),
                                          words[2:]):
                margins[(port, clock, side, edge)] = None if word == "none" else float(word)
    return margins


def find_tables(lines):
    """Each setup or hold table of the cell's pins: (port, clock, side, edge) to the line of its values."""
    tables = {}
    port = clock = kind = None
    depth = 0
    timing_depth = None
    for index, line in enumerate(lines):
        if match := PIN.match(line):
            port = match.group(1)
        if match := TIMING.match(line):
            timing_depth = depth
            clock = kind = None
        elif timing_depth is not None:
            if match := RELATED.match(line):
                clock = match.group(1)
            elif match := TYPE.match(line):
                kind = match.group(1)
            elif (match := TABLE.match(line)) and kind in KINDS:
                if clock is None or port is None:
                    raise ValueError(f"line {index + 1}: a constraint table without its pin or clock")
                values = index + 1
                if not VALUES.match(lines[values]):
                    raise ValueError(f"line {values + 1}: expected the table's values")
                key = (port, clock, KINDS[kind], match.group(1))
                if key in tables:
                    raise ValueError(f"line {index + 1}: a second table for {key}")
                tables[key] = values
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    return tables


def table_end(lines, start):
    """Index of the line that closes a values( ... ); statement."""
    for index in range(start, len(lines)):
        if lines[index].rstrip().endswith(");"):
            return index
    raise ValueError(f"line {start + 1}: values without an end")


def parse_rows(text):
    rows = re.findall(r'"([^"]*)"', text)
    if not rows:
        raise ValueError(f"no rows in {text[:60]!r}")
    return [[float(word) for word in row.split(",")] for row in rows]


def format_number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def write_rows(indent, rows):
    body = ",\\\n ".join('"' + ",".join(format_number(value) for value in row) + '"' for row in rows)
    return [line for line in f"{indent}values({body});".split("\n")]


def main():
    parser = argparse.ArgumentParser(description="Raise a timing view's port checks that fall short of the path search")
    parser.add_argument("--liberty", required=True, help="view to correct in place")
    parser.add_argument("--margins", required=True, help="margins of the path search, one row a port and clock")
    arguments = parser.parse_args()

    path = Path(arguments.liberty)
    lines = path.read_text().split("\n")
    margins = read_margins(arguments.margins)
    tables = find_tables(lines)
    print(f"view_arcs: {path.name}: {len(tables)} setup and hold tables, {len(margins)} measured margins", flush=True)
    if not tables:
        print("view_arcs: FAIL no setup or hold table found", flush=True)
        return 1

    # Compare the table's corner at zero slews, the condition of the path search, with its margin
    raised = []
    missing = []
    agreed = []
    for key, start in sorted(tables.items(), key=lambda item: item[1]):
        if key not in margins:
            missing.append(key)
            continue
        margin = margins[key]
        end = table_end(lines, start)
        text = "\n".join(lines[start:end + 1])
        rows = parse_rows(text)
        written = rows[0][0]
        if margin is None:
            continue
        agreed.append(margin - written)
        if margin - written <= TOLERANCE_PS:
            continue
        shift = margin - written
        indent = VALUES.match(lines[start]).group(1)[:-len("values(")]
        lines[start:end + 1] = write_rows(indent, [[value + shift for value in row] for row in rows])
        raised.append((key, written, margin))

    # A table whose port and clock the path search did not measure can't be judged
    if missing:
        for key in missing[:10]:
            print(f"view_arcs: FAIL no measured margin for {' '.join(key)}", flush=True)
        print(f"view_arcs: FAIL {len(missing)} tables without a measured margin", flush=True)
        return 1

    # Note every raised arc in the file and in the log
    notes = [f"  /* {port} {side} {edge} to {clock}: {written:.2f} raised to {margin:.2f} ps, the path search's margin */"
             for (port, clock, side, edge), written, margin in raised]
    header = next(index for index, line in enumerate(lines) if line.startswith("library"))
    lines[header + 1:header + 1] = notes
    path.write_text("\n".join(lines))
    for (port, clock, side, edge), written, margin in raised:
        print(f"view_arcs: raised {port} {side} {edge} to {clock} from {written:.2f} to {margin:.2f} ps "
              f"(+{margin - written:.2f})", flush=True)
    print(f"view_arcs: {len(agreed)} tables with a measured path, path search minus view from "
          f"{min(agreed, default=0):+.2f} to {max(agreed, default=0):+.2f} ps before raising", flush=True)
    print(f"view_arcs: {len(raised)} of {len(tables)} tables raised", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, StopIteration) as error:
        print(f"view_arcs: FAIL {error}", flush=True)
        sys.exit(1)
