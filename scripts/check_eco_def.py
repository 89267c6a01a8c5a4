#!/usr/bin/env python3
# ccalf metal-only ECO check against the release DEF

import argparse
import collections
import re
import sys

UPPER = {"M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"}


def read_sections(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
        if not match:
            sys.exit(f"check-eco-def: {path} has no {name} section")
        sections[name] = match.group(2)
    sections["head"] = text[:text.index("\nCOMPONENTS ")]
    return sections


def entries(body, path, section):
    table = {}
    current = None
    for line in body.splitlines(keepends=True):
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                sys.exit(f"check-eco-def: {path} {section}: expected an entry, read {line.strip()[:60]}")
            current = [match.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            if current[0] in table:
                sys.exit(f"check-eco-def: {path} {section} lists {current[0]} twice")
            table[current[0]] = current[1]
            current = None
    if current is not None:
        sys.exit(f"check-eco-def: {path} {section}: {current[0]} has no closing semicolon")
    return table


def via_cuts(lef_path, vias_body):
    cuts = {}
    with open(lef_path) as handle:
        lef = handle.read()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef, re.M | re.S):
        cuts[name] = set(re.findall(r"LAYER (V\d+) ;", body))
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias_body, re.M | re.S):
        cuts[name] = set(re.findall(r"\b(V\d+)\b", body))
    return cuts


def statements(entry):
    """Split a net's wiring into its path statements, each as normalized text."""
    if "+ ROUTED" not in entry and "+ FIXED" not in entry and "+ COVER" not in entry:
        return []
    wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", entry, maxsplit=1)[1]
    wiring = re.split(r"\s\+ (?!ROUTED|FIXED|COVER)[A-Z]", wiring)[0].rstrip(" ;\n")
    parts = re.split(r"\s(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s", " " + wiring)
    return [" ".join(part.split()) for part in parts if part.strip()]


def statement_layers(statement, cuts):
    layers = {statement.split()[0]}
    for token in statement.split():
        if token in cuts:
            layers |= cuts[token]
    return layers


parser = argparse.ArgumentParser(description="Compare an ECO DEF with the release DEF")
parser.add_argument("--release", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--lef", required=True, help="technology LEF, for the cut layers of its vias")
parser.add_argument("--nets", help="file of the nets that the ECO may change")
args = parser.parse_args()

release = read_sections(args.release)
eco = read_sections(args.eco)
failures = []
print(f"check-eco-def: {args.eco} against {args.release}")

# Components, pins, vias and supply wiring exactly as released
for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
    old = entries(release[section], args.release, section)
    new = entries(eco[section], args.eco, section)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    differ = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    print(f"check-eco-def: {section}: {len(old)} in the release, {len(added)} added, {len(removed)} removed, "
          f"{len(differ)} changed")
    for label, names in (("added", added), ("removed", removed), ("changed", differ)):
        for name in names[:10]:
            print(f"check-eco-def:   {label} {name}: {(new.get(name) or old.get(name)).strip()[:100]}")
        if names:
            failures.append(f"{len(names)} {section.lower()} {label}")
if eco["VIAS"] != release["VIAS"]:
    failures.append("the via definitions differ")
if eco["head"] != release["head"]:
    failures.append("the header (rows, tracks, rules) differs")

# Nets whose pins or wiring changed, by layer
cuts = via_cuts(args.lef, release["VIAS"])
old_nets = entries(release["NETS"], args.release, "NETS")
new_nets = entries(eco["NETS"], args.eco, "NETS")
allowed = None
if args.nets:
    with open(args.nets) as handle:
        allowed = {line.strip() for line in handle if line.strip()}
removed = sorted(set(old_nets) - set(new_nets))
if removed:
    failures.append(f"{len(removed)} nets removed, first {removed[0]}")
changed = 0
upper = []
print(f"check-eco-def: {'net':40s} {'pins':>9s}  layers changed")
for name in sorted(new_nets):
    old = old_nets.get(name, "")
    new = new_nets[name]
    if old == new:
        continue
    changed += 1
    old_count = old.split(" + ", 1)[0].count("(")
    new_count = new.split(" + ", 1)[0].count("(")
    difference = collections.Counter(statements(old))
    difference.subtract(collections.Counter(statements(new)))
    layers = set()
    for statement, count in difference.items():
        if count:
            layers |= statement_layers(statement, cuts)
    text = " ".join(sorted(layers, key=lambda layer: (layer[0], int(layer[1:])))) or "none"
    print(f"check-eco-def: {name:40s} {old_count:>4d} {new_count:>4d}  {text}")
    if layers & UPPER:
        upper.append(name)
    if allowed is not None and name not in allowed:
        failures.append(f"{name} changed but is not in {args.nets}")
if upper:
    failures.append(f"{len(upper)} nets changed on M6 to M9 or their vias: {', '.join(upper[:10])}")
print(f"check-eco-def: {changed} nets changed, {len(upper)} of them above M5")

for failure in failures:
    print(f"check-eco-def: FAIL {failure}")
if failures:
    sys.exit(1)
print("check-eco-def: PASS, no cell, pin or supply wire changed, and nothing above M5")
