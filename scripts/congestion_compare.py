#!/usr/bin/env python3
"""Compare the global routes of one tree-stage database with and without its spares.

Reads the logs and congestion reports that flow/congestion_spares.tcl writes for the forms 'with',
'untied' (tie cells and tie nets removed) and 'without' (every spare removed), and prints for each form
the first routes' edges over the adjusted capacity, the router's first overflow, and the edges left in its
final report; then the final edges that each step adds, and those whose nets include a spare's tie net.
Exits 1 when a log or a report is missing or a figure cannot be read.
"""
import argparse
import re
import sys
from pathlib import Path

FORMS = ("with", "untied", "without")
FIRST = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
ROUTES = re.compile(r"GRT-9038\] Overflow of the first routes: (\d+) tracks on (\d+) gcell edges")


def read_form(folder, form):
    log = folder / f"congestion_{form}.log"
    report = folder / "congestion" / f"{form}.rpt"
    if not log.exists() or not report.exists():
        sys.exit(f"congestion-compare: {log} or {report} is missing")
    text = log.read_text()
    first = FIRST.search(text)
    routes = ROUTES.search(text)
    if not first or not routes:
        sys.exit(f"congestion-compare: {log} gives no count of edges over the adjusted capacity")
    edges = {}
    entry = {}
    for line in report.read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            entry = {"type": line.split(":", 1)[1].strip()}
        elif line.startswith("srcs:"):
            entry["nets"] = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
        elif line.startswith("bbox"):
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line.split("=", 1)[1])
            if len(numbers) < 4:
                sys.exit(f"congestion-compare: {report}: cannot read '{line}'")
            key = (entry.get("type", ""),) + tuple(round(float(n), 2) for n in numbers[:4])
            edges[key] = entry.get("nets", [])
    return {
        "first_edges": int(first.group(1)),
        "first_tracks": int(first.group(2)),
        "routes_tracks": int(routes.group(1)),
        "routes_edges": int(routes.group(2)),
        "edges": edges,
    }


def place(key):
    return f"{key[0].split()[0].lower()} ({key[1]:.1f}, {key[2]:.1f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="build folder of the grade")
    args = parser.parse_args()
    folder = Path(args.dir)
    forms = {form: read_form(folder, form) for form in FORMS}

    print(f"{'form':10} {'first route: edges':>20} {'over by tracks':>15} {'first routes: edges':>20} {'final edges':>12}")
    for form, data in forms.items():
        print(f"{form:10} {data['first_edges']:>20} {data['first_tracks']:>15} {data['routes_edges']:>20} {len(data['edges']):>12}")

    for fuller, leaner, what in (("with", "untied", "the tie cells and nets"), ("untied", "without", "the spare cells")):
        added = sorted(set(forms[fuller]["edges"]) - set(forms[leaner]["edges"]))
        gone = sorted(set(forms[leaner]["edges"]) - set(forms[fuller]["edges"]))
        print(f"{what}: first route {forms[fuller]['first_edges'] - forms[leaner]['first_edges']:+d} edges; "
              f"final report {len(added)} edges added, {len(gone)} gone")
        for key in added:
            print(f"  added {place(key)}")

    tied = [key for key, nets in forms["with"]["edges"].items() if any(net.startswith("spare_") for net in nets)]
    print(f"final edges of the full database that carry a tie net: {len(tied)}")
    for key in sorted(tied):
        print(f"  {place(key)}: {', '.join(net for net in forms['with']['edges'][key] if net.startswith('spare_'))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
