#!/usr/bin/env python3
# Spare cell list from a DEF

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_(c\d+)_[a-z]+\d+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF by cluster")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = None
    spares = []
    in_components = False
    with open(args.def_file) as def_text:
        for line in def_text:
            if units is None:
                found = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and "spare_" in line:
                found = COMPONENT.match(line)
                if not found:
                    sys.exit(f"spare_list: unparsed component line: {line.strip()}")
                spares.append(found.groups())
    if units is None:
        sys.exit(f"spare_list: {args.def_file} has no UNITS line")
    if not spares:
        sys.exit(f"spare_list: {args.def_file} holds no spare cell")

    # Write one line a cell, by cluster and name
    clusters = sorted({spare[1] for spare in spares})
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.def_file}, written by scripts/spare_list.py\n")
        out.write(f"# {len(spares)} cells in {len(clusters)} clusters; x and y are the cell origin in um\n")
        out.write("name\tcell\tcluster\tx_um\ty_um\torientation\n")
        for name, cluster, cell, _, x, y, orient in sorted(spares, key=lambda spare: (spare[1], spare[0])):
            out.write(f"{name}\t{cell}\t{cluster}\t{int(x) / units:.3f}\t{int(y) / units:.3f}\t{orient}\n")
    print(f"spare_list: {len(spares)} cells in {len(clusters)} clusters written to {args.out}")


if __name__ == "__main__":
    main()
