#!/usr/bin/env python3
# ccalf DEF splice of rerouted nets

import argparse
import re
import sys


def nets_section(path):
    """Split a DEF into the text before NETS, its entries by name in order, and the text after."""
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice: {path} has no NETS section")
    entries = []
    current = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                sys.exit(f"splice: {path}:{number}: expected a net, read {line.strip()[:60]}")
            current = [match.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            entries.append(tuple(current))
            current = None
    if current is not None:
        sys.exit(f"splice: {path}: net {current[0]} has no closing semicolon")
    return "".join(lines[:start]), lines[start], entries, "".join(lines[end:])


def connections(text):
    head = text.split(" + ", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def by_name(entries, path):
    table = {}
    for name, text in entries:
        table.setdefault(name, []).append(text)
    doubles = [name for name, texts in table.items() if len(texts) > 1]
    if doubles:
        sys.exit(f"splice: {path} lists {len(doubles)} nets twice, first {doubles[0]}")
    return {name: texts[0] for name, texts in table.items()}


parser = argparse.ArgumentParser(description="Put the rerouted nets of a routing session into the patched DEF")
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True, help="file with one changed net a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as handle:
    changed = [line.strip() for line in handle if line.strip()]
if not changed:
    sys.exit(f"splice: {args.nets} names no net")
print(f"splice: {len(changed)} changed nets from {args.nets}")

# Take the changed nets from the routing session's DEF
head, count, entries, tail = nets_section(args.patched)
routed = by_name(nets_section(args.routed)[2], args.routed)
patched = by_name(entries, args.patched)
for name in changed:
    if name not in patched:
        sys.exit(f"splice: {name} is not in {args.patched}")
    if name not in routed:
        sys.exit(f"splice: {name} is not among the nets of {args.routed}")
    if connections(routed[name]) != connections(patched[name]):
        sys.exit(f"splice: the pins of {name} differ between the two DEF files")
    if "+ ROUTED" not in routed[name]:
        sys.exit(f"splice: {name} has no wiring in {args.routed}")

# Write the patched DEF with those nets replaced
wanted = set(changed)
with open(args.out, "w") as handle:
    handle.write(head + count)
    for name, text in entries:
        handle.write(routed[name] if name in wanted else text)
    handle.write(tail)
print(f"splice: wrote {args.out}")

# Read it back and compare every other byte with the patched DEF
new_head, new_count, new_entries, new_tail = nets_section(args.out)
problems = []
if (new_head, new_count, new_tail) != (head, count, tail):
    problems.append("the text outside the NETS entries differs")
if [name for name, _ in new_entries] != [name for name, _ in entries]:
    problems.append("the nets or their order differ")
seen = {}
for name, text in new_entries:
    seen[name] = seen.get(name, 0) + 1
    if name in wanted:
        if text != routed[name]:
            problems.append(f"{name} is not the routed entry")
    elif text != patched[name]:
        problems.append(f"{name} changed although it was not rerouted")
for name in changed:
    if seen.get(name) != 1:
        problems.append(f"{name} appears {seen.get(name, 0)} times")
untouched = len(new_entries) - len(wanted)
for problem in problems[:20]:
    print(f"splice: FAIL {problem}")
if problems:
    sys.exit(f"splice: {len(problems)} problems in {args.out}")
print(f"splice: {len(changed)} nets rerouted once each, {untouched} other nets and the rest of the file as in {args.patched}")
