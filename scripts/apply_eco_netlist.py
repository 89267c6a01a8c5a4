#!/usr/bin/env python3
# ECO description applied to a netlist

import argparse
import re
import shlex
import sys

# Spare kinds: cell, input pins, output pin
KINDS = {
    "inv": ("INVx1", ["A"], "Y"),
    "buf": ("BUFx2", ["A"], "Y"),
    "nand": ("NAND2x1", ["A", "B"], "Y"),
    "nor": ("NOR2x1", ["A", "B"], "Y"),
    "aoi": ("AOI22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "ao": ("AO22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "oai": ("OAI22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "xor": ("XOR2x1", ["A", "B"], "Y"),
    "xnor": ("XNOR2x1", ["A", "B"], "Y"),
    "flop": ("SDFHx1", ["CLK", "D", "SE", "SI"], "QN"),
    "icg": ("ICGx1", ["CLK", "ENA", "SE"], "GCLK"),
}
SUFFIX = "_ASAP7_75t_L"
INSTANCE = re.compile(r"^ +(?!module\b)(\w+) +(\\\S+ |[\w$.\[\]]+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")


def fail(message):
    sys.exit(f"eco: {message}")


def read_description(path):
    spares, connects = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            try:
                fields = shlex.split(line, comments=True)
            except ValueError as error:
                fail(f"{path}:{number}: {error}")
            if not fields:
                continue
            if fields[0] == "spare" and len(fields) == 5:
                label, kind, near, text = fields[1:]
                if kind not in KINDS:
                    fail(f"{path}:{number}: unknown kind {kind}")
                if label in spares:
                    fail(f"{path}:{number}: spare {label} given twice")
                spares[label] = {"kind": kind, "near": near, "text": text}
            elif fields[0] == "connect" and len(fields) == 3:
                connects.append((number, fields[1], fields[2]))
            else:
                fail(f"{path}:{number}: not a spare or connect statement: {line.strip()}")
    return spares, connects


def split_pin(text, number):
    instance, slash, pin = text.rpartition("/")
    if not slash or not instance or not pin:
        fail(f"line {number}: {text} is not INSTANCE/PIN")
    return instance, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spares, connects = read_description(args.eco)
    with open(args.netlist) as handle:
        text = handle.read()

    # Index the instances and their pins
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match[2].strip().lstrip("\\")
        pins = {pin: net for pin, net in PIN.findall(match[3])}
        instances[name] = {"cell": match[1], "span": match.span(3), "pins": pins}
    print(f"eco: {len(instances)} instances in {args.netlist}")

    # Resolve every source on the netlist as it was
    def source_net(source, number):
        if source == "tie0":
            return "1'b0"
        if source == "clock":
            fail(f"line {number}: clock is chosen by placement, which a netlist lacks")
        owner, pin = split_pin(source, number)
        if owner in spares:
            kind = spares[owner]["kind"]
            if pin != KINDS[kind][2]:
                fail(f"line {number}: {source} is not the output of a {kind}")
            return f"eco_{owner}"
        if owner not in instances:
            fail(f"line {number}: no instance {owner}")
        if pin not in instances[owner]["pins"]:
            fail(f"line {number}: {owner} has no connected pin {pin}")
        return instances[owner]["pins"][pin]

    spare_pins = {label: {pin: "1'b0" for pin in KINDS[spare["kind"]][1]} for label, spare in spares.items()}
    rewired = {}
    for number, pin_text, source in connects:
        net = source_net(source, number)
        owner, pin = split_pin(pin_text, number)
        if owner in spares:
            if pin not in spare_pins[owner]:
                fail(f"line {number}: {pin} is not an input of a {spares[owner]['kind']}")
            spare_pins[owner][pin] = net
        elif owner in instances:
            if pin not in instances[owner]["pins"]:
                fail(f"line {number}: {owner} has no connected pin {pin}")
            rewired.setdefault(owner, {})[pin] = net
        else:
            fail(f"line {number}: no instance or spare {owner}")

    # Rewire the logic pins, from the end of the text so that earlier spans stay valid
    for owner in sorted(rewired, key=lambda name: instances[name]["span"][0], reverse=True):
        start, end = instances[owner]["span"]
        body = text[start:end]
        for pin, net in rewired[owner].items():
            print(f"eco: {owner}/{pin} from {instances[owner]['pins'][pin]} to {net}")
            body, count = re.subn(rf"\.{pin}\(\s*(\\\S+ |[^()]*?)\s*\)", lambda _: f".{pin}({net})", body)
            if count != 1:
                fail(f"{owner}/{pin} found {count} times")
        text = text[:start] + body + text[end:]

    # Add the spare cells and their output nets ahead of the first instance
    wires, cells = [], []
    for label, spare in spares.items():
        cell, _, output = KINDS[spare["kind"]]
        connections = [f".{pin}({net})" for pin, net in spare_pins[label].items()] + [f".{output}(eco_{label})"]
        wires.append(f"  wire eco_{label};\n")
        cells.append(f"  // {spare['text']}\n  {cell}{SUFFIX} eco_spare_{label} ({', '.join(connections)});\n")
        print(f"eco: spare {label} {cell}{SUFFIX} ({', '.join(connections)})")
    first = INSTANCE.search(text)
    if not first:
        fail(f"no instance in {args.netlist}")
    text = text[:first.start()] + "".join(wires) + "".join(cells) + text[first.start():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco: {len(spares)} spare cells and {sum(map(len, rewired.values()))} logic pins into {args.out}")


if __name__ == "__main__":
    main()
