#!/usr/bin/env python3
"""Compare two cell lists of the clock-tree stage (flow/tree_cells.tcl), cell by cell.

Every cell of one list must stand in the other with the same master, location and orientation. Prints
the counts by class (tree, logic) and the first differences, and exits 1 when the lists differ or a
list cannot be read.
"""
import argparse
import sys

FIELDS = ["name", "master", "x", "y", "orient", "class"]


def read(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            sys.exit(f"compare-cells: {path} does not start with the columns {' '.join(FIELDS)}")
        for number, line in enumerate(handle, 2):
            row = line.rstrip("\n").split("\t")
            if len(row) != len(FIELDS):
                sys.exit(f"compare-cells: {path}:{number} has {len(row)} columns, not {len(FIELDS)}")
            record = dict(zip(FIELDS, row))
            if record["name"] in cells:
                sys.exit(f"compare-cells: {path}:{number} names {record['name']} twice")
            cells[record["name"]] = record
    if not cells:
        sys.exit(f"compare-cells: {path} lists no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="cell list of the reference build")
    parser.add_argument("candidate", help="cell list to compare with it")
    parser.add_argument("--show", type=int, default=10, help="differences to print")
    args = parser.parse_args()
    reference = read(args.reference)
    candidate = read(args.candidate)

    differences = []
    for name in sorted(set(reference) | set(candidate)):
        ref = reference.get(name)
        new = candidate.get(name)
        if ref is None:
            differences.append(f"{name}: only in {args.candidate} ({new['master']})")
        elif new is None:
            differences.append(f"{name}: only in {args.reference} ({ref['master']})")
        else:
            changed = [f"{field} {ref[field]} -> {new[field]}" for field in FIELDS[1:] if ref[field] != new[field]]
            if changed:
                differences.append(f"{name}: {', '.join(changed)}")

    for kind in ("tree", "logic"):
        count_ref = sum(1 for cell in reference.values() if cell["class"] == kind)
        count_new = sum(1 for cell in candidate.values() if cell["class"] == kind)
        print(f"compare-cells: {kind} cells {count_ref} in the reference, {count_new} in the candidate")
    for line in differences[: args.show]:
        print(f"compare-cells: {line}")
    if differences:
        print(f"compare-cells: FAIL {len(differences)} of {len(reference)} cells differ")
        return 1
    print(f"compare-cells: pass, all {len(reference)} cells equal in master, location and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
