#!/usr/bin/env python3
"""Pass-through wiring in the routed DEF"""

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


def fail(message):
    print(f"report_pass_through: FAIL {message}")
    sys.exit(1)


def macro_size(lef_path, master):
    with open(lef_path) as lef:
        text = lef.read()
    match = re.search(rf"MACRO {master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE for {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def read_def(path, macro_master):
    units = None
    masters = {}
    places = {}
    pin_ys = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                masters[fields[1]] = fields[2]
                if fields[2] == macro_master:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                    if not match:
                        fail(f"macro {fields[1]} has no location on its line")
                    places[fields[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "PINS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match and current is not None:
                    pin_ys[current] = int(match.group(2))
            elif section == "NETS":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = {"name": name, "pins": [], "wires": []}
                    nets[name] = current
                    layer = None
                    point = None
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                        current["pins"].append((inst, pin))
                    continue
                if current is None:
                    continue
                for inst, pin in re.findall(r"^\( (\S+) (\S+) \)", stripped):
                    current["pins"].append((inst, pin))
                match = re.match(r"^(?:\+ ROUTED|NEW) (\S+) (.*)$", stripped)
                if match:
                    layer = match.group(1)
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2).split(" RECT ")[0])
                    last = None
                    for x, y in points:
                        x = last[0] if x == "*" and last else x
                        y = last[1] if y == "*" and last else y
                        here = (int(x), int(y))
                        if last is not None and here != last:
                            current["wires"].append((layer, last, here))
                        last = here
    if units is None:
        fail("no UNITS line in the DEF")
    return units, masters, places, pin_ys, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", default="fakeram7_64x256")
    parser.add_argument("--bits", type=int, default=512)
    parser.add_argument("--min-crossing", type=float, default=20.0)
    args = parser.parse_args()

    print(f"report_pass_through: reading {args.def_path}")
    units, masters, places, pin_ys, nets = read_def(args.def_path, args.macro)
    width, height = macro_size(args.macro_lef, args.macro)
    boxes = []
    for x, y, orient in places.values():
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((x, y, x + int(w * units), y + int(h * units)))
    if not boxes:
        fail("no macro placed in the DEF")

    # Index the nets by the pins they join
    by_pin = defaultdict(list)
    for net in nets.values():
        for inst, pin in net["pins"]:
            by_pin[(inst, pin)].append(net)

    def net_of(inst, pin):
        found = by_pin.get((inst, pin), [])
        return found[0] if found else None

    # Follow a net forward through repeaters to flops and ports
    def forward(net):
        chain = [net]
        ends = []
        stack = [net]
        while stack:
            here = stack.pop()
            for inst, pin in here["pins"]:
                if inst == "PIN":
                    if here is not net:
                        ends.append(("port", pin))
                    continue
                master = masters.get(inst, "")
                if REPEATER.match(master) and pin == "A":
                    output = net_of(inst, "Y")
                    if output is not None and output not in chain:
                        chain.append(output)
                        stack.append(output)
                elif FLOP.match(master) and pin == "D":
                    ends.append(("flop", inst))
        return chain, ends

    # Bands: the y ranges that the macro rows cover
    bands = []
    for box in sorted(boxes, key=lambda b: b[1]):
        if bands and box[1] <= bands[-1][1]:
            bands[-1][1] = max(bands[-1][1], box[3])
        else:
            bands.append([box[1], box[3]])

    lengths = defaultdict(float)
    band_bits = 0
    crossing = 0
    over_total = 0.0
    traced = 0
    for bit in range(args.bits):
        port = f"vec_in_data[{bit}]"
        start = next((n for n in nets.values() if ("PIN", port) in n["pins"]), None)
        if start is None:
            fail(f"no net on {port}")
        pin_y = pin_ys.get(port)
        if pin_y is None:
            fail(f"no location for pin {port}")
        segments = []
        net = start
        for stage in range(3):
            chain, ends = forward(net)
            for member in chain:
                segments.extend(member["wires"])
            if stage == 2:
                if not any(kind == "port" and name.startswith("vec_out_data") for kind, name in ends):
                    fail(f"bit {bit} does not reach a vec_out_data port")
                break
            flops = [name for kind, name in ends if kind == "flop"]
            if len(flops) != 1:
                fail(f"bit {bit} reaches {len(flops)} flops at stage {stage + 1}")
            net = net_of(flops[0], "QN") or net_of(flops[0], "Q")
            if net is None:
                fail(f"flop {flops[0]} of bit {bit} drives no net")
        traced += 1

        # Measure the M6 wire that lies over a macro
        over = 0.0
        for layer, (x0, y0), (x1, y1) in segments:
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
            if layer == "M6" and y0 == y1:
                for bx0, by0, bx1, by1 in boxes:
                    if by0 < y0 < by1:
                        over += max(0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0)) / units
        over_total += over
        if any(low <= pin_y <= high for low, high in bands):
            band_bits += 1
            if over >= args.min_crossing:
                crossing += 1

    print(f"report_pass_through: {traced} bits traced from vec_in_data through two flops to vec_out_data")
    print(f"report_pass_through: {band_bits} bits have their vec_in pin beside a macro band: "
          f"{crossing} cross the macros on M6 (at least {args.min_crossing:g} um over them), "
          f"{band_bits - crossing} go around them")
    print(f"report_pass_through: M6 over the macros {over_total:.1f} um")
    total = sum(lengths.values())
    for layer in sorted(lengths):
        print(f"report_pass_through: {layer} {lengths[layer]:10.1f} um {100 * lengths[layer] / total:5.1f} %")
    print(f"report_pass_through: total {total:.1f} um")


if __name__ == "__main__":
    main()
