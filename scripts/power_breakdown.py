"""Power of a sign-off run by kind, by unit and class, and clock gating by unit"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

KINDS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
CLASSES = ("clock tree", "clock gates", "registers", "hold buffers", "spares", "SRAMs (Liberty)", "other logic")
REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL")
TREE_NAMES = re.compile(r"^(clkbuf|hclk_delay_)|_clk(branch|pad|lead)_")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def cell_class(name, cell):
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith("fakeram"):
        return "SRAMs (Liberty)"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(REGISTER_PREFIXES):
        return "registers"
    if re.fullmatch(r"(eco_)?hold_?\d+", name):
        return "hold buffers"
    if TREE_NAMES.search(name):
        return "clock tree"
    return "other logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return "(no unit)"
    return parts[0]


def read_instances(path):
    rows = []
    with open(path) as file:
        head = file.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {head}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
    return rows


def read_activity(path):
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            # The settings come first, then the loop that applies them
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise ValueError(f"{path}: no activity")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of a sign-off run (report.json, power/, activity/)")
    parser.add_argument("--limits", type=Path, default=Path("signoff/ccalf.limits.toml"))
    parser.add_argument("--clock", type=float, default=1.125e9, help="clk frequency in Hz")
    args = parser.parse_args()

    figures = json.loads((args.run / "report.json").read_text())["figures"]
    limits = tomllib.loads(args.limits.read_text())
    added_mw = limits["power"]["macro_mw"]["fakeram7_256x256"]
    rows = read_instances(args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    print(f"Power of {args.run}: report.json figures, power/instances.tsv and activity/activity.tcl")

    # Figures by kind
    srams = [row for row in rows if row[1].startswith("fakeram")]
    sram_liberty = sum(row[5] for row in srams)
    sram_added = added_mw * len(srams)
    total = figures["power_mw"]
    logic = total - figures["macro_power_mw"]
    print()
    print("Sign-off figures, mW")
    for kind in KINDS:
        print(f"  {kind + '_power_mw':28s} {figures[kind + '_power_mw']:8.2f}")
    print(f"  {'power_mw':28s} {total:8.2f}")
    print(f"  SRAMs: {len(srams)} x ({sram_liberty / len(srams):.2f} mW from their Liberty view"
          f" + {added_mw:.1f} mW added by the limits) = {sram_liberty + sram_added:.2f} mW")
    print(f"  logic (power_mw less macro_power_mw) = {logic:.2f} mW")
    if abs(sram_liberty + sram_added - figures["macro_power_mw"]) > 0.05:
        sys.exit(f"power_breakdown: SRAM parts {sram_liberty + sram_added:.2f} mW differ from macro_power_mw")
    summed = sum(row[5] for row in rows)
    if abs(summed + sram_added - total) > 0.05:
        sys.exit(f"power_breakdown: instances sum to {summed:.2f} mW, with the SRAM additions "
                 f"{summed + sram_added:.2f}, against power_mw {total:.2f}")

    # Per-instance power by unit and class
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    for name, cell, internal, switching, leakage, power in rows:
        if cell.startswith(("FILLER", "DECAP", "TAP")):
            continue
        group = cell_class(name, cell)
        unit = unit_of(name)
        table[unit][group] += power
        counts[unit][group] += 1
        table["total"][group] += power
        counts["total"][group] += 1
    print()
    print("Per-instance power by unit and class, mW, then the count of instances. Logic cells and the cells")
    print("that the layout adds carry no unit in their names, so they stand in the first row.")
    heads = ("clock tree", "gates", "registers", "hold", "spares", "SRAM lib", "other")
    print(f"  {'unit':30s}" + "".join(f" {head:>10s}" for head in heads) + f" {'all':>10s}")
    units = sorted((unit for unit in table if unit != "total"), key=lambda unit: -sum(table[unit].values()))
    for unit in units + ["total"]:
        cells = "".join(f" {table[unit][group]:10.3f}" for group in CLASSES)
        print(f"  {unit:30s}{cells} {sum(table[unit].values()):10.3f}")
    print(f"  {'count':30s}" + "".join(f" {counts['total'][group]:10d}" for group in CLASSES))

    # Clock gating by unit: a register's clock pin toggles twice per clocked cycle, its output once per change
    print()
    print("Clock gating by unit at the workload: share of cycles in which a register is clocked, share in")
    print("which its output changes, and register power spent in clocked cycles with no change")
    print(f"  {'unit':30s} {'registers':>9s} {'clocked':>8s} {'changes':>8s} {'power mW':>9s} {'idle mW':>8s}")
    gating = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, power in rows:
        if not cell.startswith(("SDF", "DFF")):
            continue
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if clock is None or output is None:
            sys.exit(f"power_breakdown: no activity for the clock or output of {name}")
        clocked = clock / 2 / args.clock
        changes = output / args.clock
        entry = gating[unit_of(name)]
        entry[0] += 1
        entry[1] += clocked
        entry[2] += changes
        entry[3] += power
        entry[4] += power * max(0.0, clocked - changes) / clocked if clocked > 0 else 0.0
    for unit, (count, clocked, changes, power, idle) in sorted(gating.items(), key=lambda item: -item[1][3]):
        print(f"  {unit:30s} {count:9d} {clocked / count:8.3f} {changes / count:8.3f} {power:9.3f} {idle:8.3f}")


if __name__ == "__main__":
    main()
