#!/usr/bin/env python3
# Instances and nets that a metal-only ECO touched, from the DEFs of its start and its result

import argparse
import re
import sys

SPARE = re.compile(r"^spare_[a-z]+[0-9]*_[a-z0-9]+_[0-9]+$")
TIE_NET = re.compile(r"^spare_\w+_low_\d+$")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}
VIA = re.compile(r"\bVIA(\d)(\d)\b")
LAYER = re.compile(r"\b(M\d)\b")


def fail(message):
    print(f"eco3_changes: FAIL {message}")
    sys.exit(1)


# Components with master, place and orientation; net records with pins and wiring
def read_def(path):
    cells = {}
    nets = {}
    special = []
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS) ", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    fail(f"{path}: component {fields[1]} has no place on its line")
                cells[fields[1]] = (fields[2], match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
            elif section in ("SPECIALNETS", "VIAS"):
                special.append(stripped)
            elif section == "NETS":
                if stripped.startswith("- "):
                    statement = [stripped]
                else:
                    statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    name = text.split()[1]
                    head = re.split(r" \+ ", text, maxsplit=1)[0]
                    routed = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                    nets[name] = {"pins": set(re.findall(r"\( (\S+) (\S+) \)", head)), "wires": routed}
    if not cells or not nets or not special:
        fail(f"{path}: no components, nets or special nets read")
    return cells, nets, special


# Metal and cut layers that a net's wiring uses
def layers(wires):
    used = set(LAYER.findall(wires))
    for lower, upper in VIA.findall(wires):
        used.update({f"V{lower}", f"M{lower}", f"M{upper}"})
    return used


def driving(name, pins, nets):
    return any(pin in OUTPUT_PINS and len(nets[net]["pins"]) > 1 for pin, net in pins.get(name, ()))


def pins_by_instance(nets):
    result = {}
    for net, data in nets.items():
        for inst, pin in data["pins"]:
            result.setdefault(inst, set()).add((pin, net))
    return result


def layer_key(layer):
    return (int(layer[1:]), layer[0] == "V")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--result", required=True, help="DEF of the ECO's result")
    parser.add_argument("--name", required=True)
    parser.add_argument("--held", default="M6,V5", help="lowest held metal and cut layers: these and every layer above")
    parser.add_argument("--list", required=True, help="full list of the changes, written here")
    parser.add_argument("--summary", required=True, help="the instances-touched table, written here")
    args = parser.parse_args()

    print(f"eco3_changes: reading {args.start} and {args.result}")
    start_cells, start_nets, start_special = read_def(args.start)
    result_cells, result_nets, result_special = read_def(args.result)
    rows = []
    faults = []

    # Every cell, fill and taps included, must keep its master, place and orientation
    counts = {"cells added": 0, "cells removed": 0, "cells resized": 0, "cells moved": 0}
    for name, cell in sorted(result_cells.items()):
        if name not in start_cells:
            counts["cells added"] += 1
            rows.append(("added", name, cell[0]))
        elif cell[0] != start_cells[name][0]:
            counts["cells resized"] += 1
            rows.append(("resized", name, f"{start_cells[name][0]} to {cell[0]}"))
        elif cell[1:] != start_cells[name][1:]:
            counts["cells moved"] += 1
            rows.append(("moved", name, f"{start_cells[name][1:]} to {cell[1:]}"))
    for name in sorted(set(start_cells) - set(result_cells)):
        counts["cells removed"] += 1
        rows.append(("removed", name, start_cells[name][0]))
    for key, value in counts.items():
        if value:
            faults.append(f"{value} {key}")
    if start_special != result_special:
        faults.append("the supply nets or the via definitions differ")

    # Spares put to use, and spare inputs taken off their tie nets
    start_pins = pins_by_instance(start_nets)
    result_pins = pins_by_instance(result_nets)
    spares = [name for name in sorted(result_cells) if SPARE.match(name)
              and driving(name, result_pins, result_nets) and not driving(name, start_pins, start_nets)]
    for name in spares:
        rows.append(("spare used", name, result_cells[name][0]))
    freed = sorted((inst, pin) for net, data in start_nets.items() if TIE_NET.match(net)
                   for inst, pin in data["pins"] - result_nets.get(net, {"pins": set()})["pins"])
    for inst, pin in freed:
        rows.append(("tie pin freed", f"{inst}/{pin}", ""))

    # Nets whose pins or wiring changed, and the layers of their wiring before and after
    held_metal, held_cut = (int(layer[1:]) for layer in args.held.split(","))
    rerouted = {}
    for net in sorted(set(start_nets) | set(result_nets)):
        before = start_nets.get(net, {"pins": set(), "wires": ""})
        after = result_nets.get(net, {"pins": set(), "wires": ""})
        if before != after:
            rerouted[net] = (layers(before["wires"]), layers(after["wires"]))
            change = "net added" if net not in start_nets else "net removed" if net not in result_nets else "net rerouted"
            rows.append((change, net, f"{' '.join(sorted(rerouted[net][0], key=layer_key))} to "
                                      f"{' '.join(sorted(rerouted[net][1], key=layer_key))}"))
    per_layer = {}
    for net, (before, after) in rerouted.items():
        for layer in before | after:
            entry = per_layer.setdefault(layer, [0, 0, []])
            entry[0] += layer in before
            entry[1] += layer in after
            number = int(layer[1:])
            if (layer[0] == "M" and number >= held_metal) or (layer[0] == "V" and number >= held_cut):
                entry[2].append(net)
    held_changes = {layer: entry[2] for layer, entry in per_layer.items() if entry[2]}
    for layer, names in sorted(held_changes.items()):
        faults.append(f"{len(names)} rerouted nets have wiring on the held layer {layer}: {' '.join(names[:5])}")

    # Write the list and the table
    with open(args.list, "w") as output:
        output.write(f"# Generated by eco/eco3_changes.py: {args.name}, {args.result} against {args.start}\n")
        output.write("change\tname\tdetail\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    lines = [f"start instances {len(start_cells)} (fill and taps included)"]
    lines += [f"{key} {value}" for key, value in counts.items()]
    lines += [f"spares used {len(spares)}", f"tie pins freed {len(freed)}", f"nets rerouted {len(rerouted)}",
              "layer   nets before   nets after"]
    lines += [f"{layer:5s} {entry[0]:13d} {entry[1]:12d}" for layer, entry in sorted(per_layer.items(), key=lambda item: layer_key(item[0]))]
    lines.append(f"held layers {args.held.replace(',', ' and ')} and above: "
                 f"{'unchanged' if not held_changes else 'changed on ' + ' '.join(sorted(held_changes))}")
    with open(args.summary, "w") as output:
        output.write(f"# Generated by eco/eco3_changes.py: {args.name}, {args.result} against {args.start}\n")
        output.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"eco3_changes: {args.name}: {line}")
    if faults:
        for fault in faults:
            print(f"eco3_changes: {args.name}: FAIL {fault}")
        sys.exit(1)
    print(f"eco3_changes: {args.name}: PASS, a metal-only change")


if __name__ == "__main__":
    main()
