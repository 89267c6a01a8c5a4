#!/usr/bin/env python3
# Registers and cells that differ between two netlists

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^ +(?!module\b)(\w+) +(\\\S+ |[\w$.\[\]]+) *\(", re.M)
REGISTER = re.compile(r"^(DFF|SDF|ICG)")


def read(path):
    with open(path) as handle:
        cells = {match[2].strip().lstrip("\\"): match[1] for match in INSTANCE.finditer(handle.read())}
    if not cells:
        sys.exit(f"netlist changes: no instance in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    print(f"before: {args.before}, {len(before)} cells")
    print(f"after:  {args.after}, {len(after)} cells")

    # Registers and clock gates by name
    registers = [{name: cell for name, cell in cells.items() if REGISTER.match(cell)} for cells in (before, after)]
    gone = sorted(set(registers[0]) - set(registers[1]))
    new = sorted(set(registers[1]) - set(registers[0]))
    recelled = sorted(name for name in set(registers[0]) & set(registers[1]) if registers[0][name] != registers[1][name])
    print(f"\nregisters and clock gates: {len(registers[0])} before, {len(registers[1])} after")
    for name in gone:
        print(f"  removed  {name} ({registers[0][name]})")
    for name in new:
        print(f"  added    {name} ({registers[1][name]})")
    for name in recelled:
        print(f"  recelled {name} ({registers[0][name]} to {registers[1][name]})")
    if not gone and not new and not recelled:
        print("  the same names and cells")

    # Cell counts by type, since combinational instance names are numbered afresh
    counts = [collections.Counter(cells.values()) for cells in (before, after)]
    changed = sorted(cell for cell in set(counts[0]) | set(counts[1]) if counts[0][cell] != counts[1][cell])
    print(f"\ncell types whose count differs: {len(changed)}")
    for cell in changed:
        print(f"  {cell:28s} {counts[0][cell]:6d} {counts[1][cell]:6d} {counts[1][cell] - counts[0][cell]:+6d}")
    print(f"  {'all':28s} {len(before):6d} {len(after):6d} {len(after) - len(before):+6d}")


if __name__ == "__main__":
    main()
