#!/usr/bin/env python3
# Check of the hand-off views

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "ff")
CLOCKS = ("clk", "hclk")

# Files and clock periods of each mode. The block side takes its port drivers from the block's own
# constraints and everything else from the views' copy.
MODES = {
    "func": {"library": "ccalf_{corner}.lib", "views_sdc": "ccalf_views.sdc", "block_sdc": "ccalf_func.sdc",
             "pair_sdc": "top/ccalf_pair.sdc", "periods": {"clk": 889.0, "hclk": 2000.0}},
    "shift": {"library": "ccalf_shift_{corner}.lib", "views_sdc": "ccalf_views_shift.sdc",
              "block_sdc": "ccalf_shift.sdc", "pair_sdc": "top/ccalf_pair_shift.sdc",
              "periods": {"clk": 5000.0, "hclk": 5000.0}},
}
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYER = "M9"

# Ports as in the interface page: name, direction, width, clock of the budget, edge
PORTS = [
    ("clk", "input", 1, None, "south"),
    ("rst_n", "input", 1, "clk", "south"),
    ("hclk", "input", 1, None, "south"),
    ("hresetn", "input", 1, "hclk", "south"),
    ("smp_valid", "input", 1, "clk", "north"),
    ("smp_sof", "input", 1, "clk", "north"),
    ("smp_data", "input", 160, "clk", "north"),
    ("smp_ready", "output", 1, "clk", "north"),
    ("res_valid", "output", 1, "clk", "south"),
    ("res_first", "output", 1, "clk", "south"),
    ("res_last", "output", 1, "clk", "south"),
    ("res_data", "output", 64, "clk", "south"),
    ("res_ready", "input", 1, "clk", "south"),
    ("ref_in_valid", "input", 1, "clk", "west"),
    ("ref_in_tag", "input", 8, "clk", "west"),
    ("ref_in_data", "input", 256, "clk", "west"),
    ("ref_out_valid", "output", 1, "clk", "east"),
    ("ref_out_tag", "output", 8, "clk", "east"),
    ("ref_out_data", "output", 256, "clk", "east"),
    ("ahb_hsel", "input", 1, "hclk", "south"),
    ("ahb_haddr", "input", 12, "hclk", "south"),
    ("ahb_htrans", "input", 2, "hclk", "south"),
    ("ahb_hwrite", "input", 1, "hclk", "south"),
    ("ahb_hsize", "input", 3, "hclk", "south"),
    ("ahb_hburst", "input", 3, "hclk", "south"),
    ("ahb_hprot", "input", 4, "hclk", "south"),
    ("ahb_hwdata", "input", 32, "hclk", "south"),
    ("ahb_hready", "input", 1, "hclk", "south"),
    ("ahb_hreadyout", "output", 1, "hclk", "south"),
    ("ahb_hresp", "output", 1, "hclk", "south"),
    ("ahb_hrdata", "output", 32, "hclk", "south"),
    ("scan_en", "input", 1, None, "south"),
    ("scan_in", "input", 24, "clk", "south"),
    ("scan_out", "output", 24, "clk", "south"),
]

# Ports that no register sees in a mode, so their views carry no arcs
UNTIMED = {
    "ahb_hburst": "the input is ignored",
    "ahb_hprot": "the input is ignored",
    "ahb_htrans[0]": "only bit 1 is decoded",
    **{f"ahb_hrdata[{bit}]": "no register has bits 31 to 24" for bit in range(24, 32)},
}
UNTIMED_IN = {"func": {"scan_en": "it is held at 0 in the functional mode"}, "shift": {}}

# Scan ports take their clocks from the registers that they reach in the block's netlist, since some chains
# start on hclk registers. The enable reaches registers on both clocks in the shift mode.
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")

# Port groups whose slack is compared between the views and the block
COMPARED = {
    "sample": ("smp_",),
    "result": ("res_",),
    "crossing bus": ("ref_in_", "ref_out_"),
    "AHB": ("ahb_", "hresetn"),
    "scan": ("scan_in", "scan_out", "scan_en"),
}

# Ports left out of the comparison, each for its own reason
NOT_COMPARED = {
    "rst_n": "the block's bound ignores clock latency, which no Liberty arc carries",
}

# A view may promise at most 5 ps more slack than the block has, which is below the 8 ps hold uncertainty,
# and at most 15 ps less, about half the 27 ps setup uncertainty.
OPTIMISM_PS = 5.0
PESSIMISM_PS = 15.0


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, text):
        print(f"check_views: {'pass' if ok else 'FAIL'}  {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def note(self, text):
        print(f"check_views: {text}", flush=True)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def untimed(name, mode):
    reasons = {**UNTIMED, **UNTIMED_IN[mode]}
    return reasons.get(name, reasons.get(base(name)))


def expected_ports():
    ports = {}
    for name, direction, width, clock, edge in PORTS:
        bits = [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
        for bit in bits:
            ports[bit] = {"direction": direction, "clock": clock, "edge": edge}
    return ports


EXPECTED = expected_ports()


def group_of(port):
    for group, prefixes in COMPARED.items():
        if port.startswith(prefixes):
            return group
    return None


def budget_clocks(name, scan_clocks):
    if base(name) in SCAN_PORTS:
        return scan_clocks.get(name, set())
    clock = EXPECTED[name]["clock"]
    return {clock} if clock else set()


# LEF

def read_lef(path):
    macro = {"pins": {}, "class": None, "size": None, "name": None}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS" and pin is None and macro["class"] is None:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER" and pin is not None:
            layer = words[1]
        elif key == "RECT" and pin is not None:
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif key == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif key == "OBS":
            pin = None
    return macro


def on_edge(rect, edge, width, height):
    _, x1, y1, x2, y2 = rect
    inside = 0 <= x1 <= x2 <= width and 0 <= y1 <= y2 <= height
    touches = {"north": math.isclose(y2, height, abs_tol=1e-4), "south": math.isclose(y1, 0.0, abs_tol=1e-4),
               "west": math.isclose(x1, 0.0, abs_tol=1e-4), "east": math.isclose(x2, width, abs_tol=1e-4)}
    return inside and touches[edge] and sum(touches.values()) == 1


def check_lef(path, report):
    report.note(f"reading {path}")
    macro = read_lef(path)
    expected = EXPECTED
    report.check(macro["name"] == "ccalf" and macro["class"] == "BLOCK",
                 f"LEF macro {macro['name']} of class {macro['class']}")
    if not report.check(macro["size"] is not None, f"LEF size {macro['size']}"):
        return macro
    width, height = macro["size"]

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    missing = sorted(set(expected) - set(signals))
    extra = sorted(set(signals) - set(expected))
    report.check(not missing and not extra,
                 f"LEF has the {len(expected)} signal pins of the interface, missing {missing[:5]}, extra {extra[:5]}")

    wrong_direction = [n for n in expected if n in signals and signals[n]["direction"] != expected[n]["direction"]]
    report.check(not wrong_direction, f"LEF pin directions match the interface, wrong: {wrong_direction[:5]}")

    by_edge = {}
    wrong_edge = []
    wrong_layer = []
    for name, pin in signals.items():
        if name not in expected:
            continue
        edge = expected[name]["edge"]
        layers = {rect[0] for rect in pin["rects"]}
        by_edge.setdefault(edge, {}).setdefault(base(name), set()).update(layers)
        if not pin["rects"] or not all(on_edge(rect, edge, width, height) for rect in pin["rects"]):
            wrong_edge.append(f"{name} ({edge})")
        if not pin["rects"] or not layers <= SIGNAL_LAYERS:
            wrong_layer.append(f"{name} on {sorted(layers)}")
    report.check(not wrong_edge, f"every signal pin lies on its edge, off: {wrong_edge[:5]}")
    report.check(not wrong_layer, f"signal pins only on M1 to M7, others: {wrong_layer[:5]}")
    for edge in ("north", "south", "west", "east"):
        groups = by_edge.get(edge, {})
        layers = sorted(set().union(*groups.values())) if groups else []
        report.note(f"  {edge}: {len(groups)} port groups on {', '.join(layers)}")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        ok = pin is not None and pin["use"] == use and pin["rects"] and \
            all(rect[0] == SUPPLY_LAYER for rect in pin["rects"])
        count = len(pin["rects"]) if pin else 0
        report.check(ok, f"{name} is a {use.lower()} pin with {count} shapes, all on {SUPPLY_LAYER}")
    return macro


def check_drop_in(macro, path, report):
    report.note(f"comparing the abstract with {path}")
    other = read_lef(path)
    report.check(macro["size"] == other["size"], f"LEF size {macro['size']} equals {other['size']}")
    pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    others = {name: pin for name, pin in other["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    report.check(pins.keys() == others.keys(),
                 f"the same {len(others)} signal pins, only here {sorted(pins.keys() - others.keys())[:5]}, "
                 f"only there {sorted(others.keys() - pins.keys())[:5]}")
    moved = [name for name in sorted(pins.keys() & others.keys())
             if sorted(pins[name]["rects"]) != sorted(others[name]["rects"])
             or pins[name]["direction"] != others[name]["direction"]]
    report.check(not moved, f"every signal pin has the same direction, layer and rectangles, differing: {moved[:5]}")
    for name in ("VDD", "VSS"):
        here, there = macro["pins"].get(name), other["pins"].get(name)
        same = here is not None and there is not None and sorted(here["rects"]) == sorted(there["rects"])
        report.check(same, f"{name} has the same {len(there['rects']) if there else 0} shapes")


# Liberty

class Group:
    def __init__(self, kind, name, parent):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.attributes = {}
        self.children = []
        self.values = []


def read_liberty(path):
    root = Group("root", "", None)
    group = root
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    simple = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    voltage = re.compile(r'^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-\d.eE]+)\s*\)')
    values = re.compile(r'^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;')
    for line in Path(path).read_text().splitlines():
        if match := header.match(line):
            child = Group(match.group(1), match.group(2), group)
            group.children.append(child)
            group = child
        elif line.strip() == "}":
            if group.parent is None:
                raise ValueError(f"{path}: unbalanced braces")
            group = group.parent
        elif match := simple.match(line):
            group.attributes[match.group(1)] = match.group(2).strip()
        elif match := voltage.match(line):
            root.attributes.setdefault("voltage_map", {})[match.group(1)] = float(match.group(2))
        elif match := values.match(line):
            group.values.append(match.group(1))
    if group is not root:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def liberty_pins(cell):
    pins = {}
    for child in cell.children:
        if child.kind == "pin":
            pins[child.name] = (child, child.attributes.get("direction"))
        elif child.kind == "bus":
            for bit in child.children:
                if bit.kind == "pin":
                    direction = bit.attributes.get("direction", child.attributes.get("direction"))
                    pins[bit.name] = (bit, direction)
    return pins


def arcs(pin):
    return [(t.attributes.get("timing_type", "combinational"), t.attributes.get("related_pin"), t)
            for t in pin.children if t.kind == "timing"]


def check_liberty(path, mode, corner, lef_pins, scan_clocks, report):
    label = f"{mode} {corner}"
    report.note(f"reading {path}")
    root = read_liberty(path)
    library = next((g for g in root.children if g.kind == "library"), None)
    if not report.check(library is not None, f"{label}: Liberty has a library group"):
        return
    cell = next((g for g in library.children if g.kind == "cell" and g.name == "ccalf"), None)
    if not report.check(cell is not None, f"{label}: Liberty has the cell ccalf"):
        return

    supplies = {g.name: g.attributes for g in cell.children if g.kind == "pg_pin"}
    voltages = root.attributes.get("voltage_map", {})
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        attributes = supplies.get(name, {})
        ok = attributes.get("pg_type") == kind and attributes.get("voltage_name") in voltages
        report.check(ok, f"{label}: pg_pin {name} of type {attributes.get('pg_type')} "
                         f"at {voltages.get(attributes.get('voltage_name'))} V")

    pins = liberty_pins(cell)
    signals = {name for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    missing = sorted(signals - set(pins))
    extra = sorted(set(pins) - signals)
    report.check(not missing and not extra,
                 f"{label}: Liberty carries the {len(signals)} signal pins of the LEF, missing {missing[:5]}, "
                 f"extra {extra[:5]}")
    wrong_direction = [n for n in signals & set(pins) if pins[n][1] != lef_pins[n]["direction"]]
    report.check(not wrong_direction, f"{label}: Liberty pin directions match the LEF, wrong: {wrong_direction[:5]}")

    for clock, period in MODES[mode]["periods"].items():
        if clock not in pins:
            continue
        pin = pins[clock][0]
        kinds = {kind: group for kind, _, group in arcs(pin)}
        minimum = None
        if "minimum_period" in kinds:
            numbers = [float(v) for g in kinds["minimum_period"].children for v in g.values]
            minimum = max(numbers) if numbers else None
        ok = pin.attributes.get("clock") == "true" and minimum is not None and minimum <= period
        report.check(ok, f"{label}: {clock} is a clock pin with a minimum period of {minimum} ps, "
                         f"within {period:.0f} ps")
        has_tree = "min_clock_tree_path" in kinds and "max_clock_tree_path" in kinds
        report.check(has_tree, f"{label}: {clock} carries the clock tree's insertion delay")

    # Every registered port needs its arcs to each clock of its budget, and none to another clock
    wrong = []
    checked = 0
    silent = []
    for name, port in EXPECTED.items():
        if name not in pins or name in CLOCKS:
            continue
        found = arcs(pins[name][0])
        if untimed(name, mode):
            if found:
                wrong.append(f"{name} has arcs, but {untimed(name, mode)}")
            silent.append(name)
            continue
        clocks = budget_clocks(name, scan_clocks)
        if port["direction"] == "input":
            needed = {"setup_rising"} if name == "rst_n" else {"setup_rising", "hold_rising"}
        else:
            needed = {"rising_edge"}
        lacking = {clock: sorted(needed - {kind for kind, related, _ in found if related == clock})
                   for clock in sorted(clocks)}
        lacking = {clock: kinds for clock, kinds in lacking.items() if kinds}
        others = {related for _, related, _ in found} - clocks
        if not clocks or lacking or others:
            wrong.append(f"{name}: to {sorted(clocks)} lacks {lacking}, other clocks {sorted(others)}")
        checked += 1
    report.check(not wrong, f"{label}: {checked} registered ports carry setup and hold or clock-to-output arcs "
                            f"to the clocks of their budgets, wrong: {wrong[:4]}")
    listed = sum(1 for name in EXPECTED if untimed(name, mode))
    report.check(len(silent) == listed, f"{label}: {len(silent)} ports untimed by design "
                                        f"({', '.join(sorted({base(n) for n in silent}))}) carry no arc")

    for clock in CLOCKS:
        if clock not in pins:
            continue
        tree = {kind: group for kind, _, group in arcs(pins[clock][0])}
        spans = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            rise = next((g for g in tree.get(kind, Group("", "", None)).children if g.kind == "cell_rise"), None)
            if rise and rise.values:
                spans.append(float(rise.values[0].split(",")[0]))
        if len(spans) == 2:
            report.note(f"{label}: {clock} insertion in the view, rise at the smallest slew: "
                        f"{spans[0]:.1f} to {spans[1]:.1f} ps")


# Timing sessions

def run(command, log, environment):
    with open(log, "w") as output:
        return subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, env=environment)


def session_environment(views, out, mode, corner):
    files = MODES[mode]
    return dict(os.environ, VIEW_DIR=str(views), CHECK_DIR=str(out), VIEW_MODE=mode, VIEW_CORNER=corner,
                VIEW_LIB=files["library"].format(corner=corner), VIEWS_SDC=files["views_sdc"],
                BLOCK_SDC=files["block_sdc"], PAIR_SDC=files["pair_sdc"])


def run_blocks(views, out, mode, threads, report):
    share = str(max(1, threads // len(CORNERS)))

    # Block's own timing, both corners side by side
    jobs = {}
    for corner in CORNERS:
        tag = f"{mode}_{corner}"
        for name in (f"block_{tag}.tsv", f"reference_{tag}.tcl", f"scan_clocks_{tag}.tsv"):
            (out / name).unlink(missing_ok=True)
        report.note(f"timing the block's netlist in {mode} at {corner} in sta, log {out}/block_{tag}.log")
        jobs[corner] = run(["sta", "-no_splash", "-threads", share, "-exit", "top/time_block.tcl"],
                           out / f"block_{tag}.log", session_environment(views, out, mode, corner))
    done = {}
    for corner, job in jobs.items():
        tag = f"{mode}_{corner}"
        code = job.wait()
        for line in (out / f"block_{tag}.log").read_text().splitlines():
            if line.startswith("time_block: ") or line.startswith("Error"):
                print(f"  {mode} {corner} {line}", flush=True)
        produced = all((out / f"{name}_{tag}.{kind}").exists()
                       for name, kind in (("block", "tsv"), ("reference", "tcl"), ("scan_clocks", "tsv")))
        done[corner] = report.check(code == 0 and produced, f"{mode} {corner}: block timing session ended with {code}")
    return done


def run_pairs(views, out, mode, threads, blocks, report):
    # The pair from the views, each corner in its own session
    share = str(max(1, threads // len(CORNERS)))
    done = {}
    for corner in CORNERS:
        tag = f"{mode}_{corner}"
        if not blocks[corner]:
            report.check(False, f"{mode} {corner}: pair session not run, since the block's session failed")
            done[corner] = False
            continue
        (out / f"top_{tag}.tsv").unlink(missing_ok=True)
        report.note(f"placing and timing the pair in {mode} at {corner} in openroad, log {out}/pair_{tag}.log")
        job = run(["openroad", "-no_splash", "-threads", share, "-exit", "top/check_pair.tcl"],
                  out / f"pair_{tag}.log", session_environment(views, out, mode, corner))
        code = job.wait()
        for line in (out / f"pair_{tag}.log").read_text().splitlines():
            if line.startswith("check_pair: ") or "Error" in line:
                print(f"  {line}", flush=True)
        produced = (out / f"top_{tag}.tsv").exists()
        done[corner] = report.check(code == 0 and produced, f"{mode} {corner}: pair session ended with {code}")
    return done


def read_slacks(path):
    table = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            table[row["port"]] = {side: (math.inf if row[side] == "INF" else float(row[side]))
                                  for side in ("setup", "hold")}
    return table


def read_scan_clocks(path):
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        return {row["port"]: set(filter(None, row["clocks"].split(","))) for row in rows}


def check_scan_clocks(scan_clocks, mode, corner, report):
    # Each chain end sits on one clock, and the enable on both clocks where it is timed
    wanted = [name for name in EXPECTED if base(name) in SCAN_PORTS]
    wrong = []
    for name in wanted:
        clocks = scan_clocks.get(name)
        if base(name) == "scan_en":
            expected = set() if untimed(name, mode) else set(CLOCKS)
            ok = clocks == expected
        else:
            ok = clocks is not None and len(clocks) == 1 and clocks <= set(CLOCKS)
        if not ok:
            wrong.append(f"{name} on {sorted(clocks) if clocks is not None else 'no row'}")
    on_hclk = [n for n in wanted if base(n) == "scan_in" and scan_clocks.get(n) == {"hclk"}]
    enable = "" if untimed("scan_en", mode) else ", scan_en on clk and hclk"
    report.check(not wrong, f"{mode} {corner}: the block's netlist puts {', '.join(on_hclk) or 'no scan input'} "
                            f"on hclk, every scan input and output on one clock{enable}, wrong: {wrong[:4]}")


def compare(out, mode, corner, views, scan_clocks, report):
    tag = f"{mode}_{corner}"
    label = f"{mode} {corner}"
    block = read_slacks(out / f"block_{tag}.tsv")
    top = read_slacks(out / f"top_{tag}.tsv")
    library = views / MODES[mode]["library"].format(corner=corner)
    cell = next(g for g in read_liberty(library).children[0].children if g.kind == "cell")
    liberty_clocks = {name: {related for _, related, _ in arcs(pin)} for name, (pin, _) in liberty_pins(cell).items()}

    worst = {}
    problems = []
    skipped = []
    compared = 0
    complete = {}
    for name in EXPECTED:
        group = group_of(name)
        if untimed(name, mode) or name in CLOCKS:
            continue
        if name in NOT_COMPARED:
            skipped.append(name)
            continue
        if group is None:
            problems.append(f"{name} belongs to no compared group")
            continue

        # A port whose arcs name another clock than its budget is a failure, never a skip
        clocks = budget_clocks(name, scan_clocks)
        if liberty_clocks.get(name, set()) != clocks:
            problems.append(f"{name}: arcs to {sorted(liberty_clocks.get(name, set()))}, budget on {sorted(clocks)}")
            continue
        if name not in block:
            problems.append(f"{name} missing from the block's table")
            continue
        sides = 0
        for instance in ("pipe0", "pipe1"):
            port = f"{instance}_{name}"
            if port not in top:
                problems.append(f"{port} missing from the pair's table")
                continue
            for side in ("setup", "hold"):
                view, own = top[port][side], block[name][side]
                if math.isinf(view) and math.isinf(own):
                    continue
                if math.isinf(view) or math.isinf(own):
                    problems.append(f"{port} {side}: view {view}, block {own}")
                    continue
                difference = view - own
                compared += 1
                sides += 1
                key = (group, side)
                if key not in worst or abs(difference) > abs(worst[key][0]):
                    worst[key] = (difference, port, own, view)
                if difference > OPTIMISM_PS or difference < -PESSIMISM_PS:
                    problems.append(f"{port} {side}: view {view:.2f}, block {own:.2f} ps")
        complete[name] = sides == 4

    report.note(f"{label}: slack through each port, view at the top against the block's netlist "
                f"(view minus block, limits +{OPTIMISM_PS:.0f} / -{PESSIMISM_PS:.0f} ps)")
    for (group, side), (difference, port, own, view) in sorted(worst.items()):
        report.note(f"  {label} {group:12s} {side:5s} largest {difference:+7.2f} ps at {port} "
                    f"(block {own:.2f}, view {view:.2f})")
    report.check(compared > 0 and not problems,
                 f"{label}: {compared} port slacks agree within the limits, off: {problems[:4]}")

    # Every scan port that the mode times must have been compared on both sides of both blocks
    counts = {}
    for kind in SCAN_PORTS:
        names = [n for n in EXPECTED if base(n) == kind and not untimed(n, mode)]
        if names:
            counts[kind] = (sum(1 for n in names if complete.get(n)), len(names))
    done = sum(found for found, _ in counts.values())
    wanted = sum(expected for _, expected in counts.values())
    on_hclk = [n for n in EXPECTED if base(n) == "scan_in" and scan_clocks.get(n) == {"hclk"} and complete.get(n)]
    report.check(all(found == expected for found, expected in counts.values()),
                 f"{label}: {done} of {wanted} scan ports compared in setup and hold "
                 f"({', '.join(f'{kind} {found} of {expected}' for kind, (found, expected) in counts.items())}), "
                 f"against hclk: {', '.join(on_hclk) or 'none'}")

    report.note(f"{label}: not compared: clk and hclk, whose slack is that of the paths inside the block")
    for name in skipped:
        own = block.get(name, {}).get("setup", math.nan)
        view = top.get(f"pipe0_{name}", {}).get("setup", math.nan)
        report.note(f"{label}: not compared: {name}, setup slack {own:.2f} ps in the block and {view:.2f} ps "
                    f"from the view, since {NOT_COMPARED[name]}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views from a top with two blocks.")
    parser.add_argument("--views", default="build/ccalf/handoff", help="folder of the views")
    parser.add_argument("--out", default="build/ccalf/check_views", help="folder for the sessions' files")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--same-as", help="abstract of another grade whose outline and pins must be the same")
    parser.add_argument("--modes", default=",".join(MODES), help="modes to check, separated by commas")
    arguments = parser.parse_args()
    views = (ROOT / arguments.views).resolve()
    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    modes = arguments.modes.split(",")
    report = Report()
    if not report.check(modes and set(modes) <= set(MODES), f"modes {modes} among {list(MODES)}"):
        return 1

    # Every file the check reads
    needed = ["ccalf.lef", "ccalf.v", "ccalf.spef"]
    for mode in modes:
        files = MODES[mode]
        needed += [files["views_sdc"], files["block_sdc"]] + [files["library"].format(corner=c) for c in CORNERS]
    absent = [name for name in needed if not (views / name).is_file()]
    if not report.check(not absent, f"views in {views}, missing: {absent}"):
        return 1

    # Abstract on its own
    macro = check_lef(views / "ccalf.lef", report)
    if arguments.same_as:
        check_drop_in(macro, ROOT / arguments.same_as, report)

    for mode in modes:
        report.note(f"mode {mode}")

        # Block's own timing, and the clocks that its netlist gives the scan ports
        blocks = run_blocks(views, out, mode, arguments.threads, report)
        scan_clocks = {}
        for corner in CORNERS:
            if blocks[corner]:
                try:
                    scan_clocks[corner] = read_scan_clocks(out / f"scan_clocks_{mode}_{corner}.tsv")
                    check_scan_clocks(scan_clocks[corner], mode, corner, report)
                except (ValueError, OSError, KeyError) as error:
                    report.check(False, f"{mode} {corner}: scan clocks unreadable: {error!r}")
                    blocks[corner] = False

        # Timing views on their own
        for corner in CORNERS:
            path = views / MODES[mode]["library"].format(corner=corner)
            if corner not in scan_clocks:
                report.check(False, f"{mode} {corner}: Liberty not checked, since the block's scan clocks are missing")
                continue
            try:
                check_liberty(path, mode, corner, macro["pins"], scan_clocks[corner], report)
            except (ValueError, OSError) as error:
                report.check(False, f"{mode} {corner}: Liberty unreadable: {error}")

        # The pair at the top against the block's own timing of its ports
        pairs = run_pairs(views, out, mode, arguments.threads, blocks, report)
        for corner in CORNERS:
            if pairs[corner]:
                try:
                    compare(out, mode, corner, views, scan_clocks[corner], report)
                except (ValueError, OSError, KeyError, StopIteration) as error:
                    report.check(False, f"{mode} {corner}: port timing not compared: {error!r}")
            else:
                report.check(False, f"{mode} {corner}: port timing not compared, since a session failed")

    print(f"check_views: {report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
