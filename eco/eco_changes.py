#!/usr/bin/env python3
# Instances and nets that an ECO touched, from the DEFs of its start and its result

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"eco_changes: FAIL {message}")
    sys.exit(1)


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) ", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    fail(f"{path}: component {fields[1]} has no place on its line")
                if not PHYSICAL.match(fields[2]):
                    cells[fields[1]] = (fields[2], int(match.group(1)), int(match.group(2)), match.group(3))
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
    if not cells or not nets:
        fail(f"{path}: no components or no nets read")
    return cells, nets


# A spare of the place stage, by its name; the update names new cells after spares with a suffix
SPARE = re.compile(r"^spare_[a-z]+[0-9]*_[a-z0-9]+_[0-9]+$")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}


def driving(name, pins, nets):
    """Whether an instance's output drives some other pin."""
    return any(pin in OUTPUT_PINS and len(nets[net]["pins"]) > 1 for pin, net in pins.get(name, ()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--result", required=True, help="DEF of the ECO's result")
    parser.add_argument("--name", required=True)
    parser.add_argument("--list", required=True, help="full list of the changes, written here")
    parser.add_argument("--summary", required=True, help="counts, written here")
    args = parser.parse_args()

    print(f"eco_changes: reading {args.start} and {args.result}")
    start_cells, start_nets = read_def(args.start)
    result_cells, result_nets = read_def(args.result)

    # Classify each instance
    rows = []
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0, "spares used": 0}
    start_pins = {}
    for net, data in start_nets.items():
        for inst, pin in data["pins"]:
            start_pins.setdefault(inst, set()).add((pin, net))
    result_pins = {}
    for net, data in result_nets.items():
        for inst, pin in data["pins"]:
            result_pins.setdefault(inst, set()).add((pin, net))
    for name, (master, x, y, orient) in sorted(result_cells.items()):
        if name not in start_cells:
            counts["added"] += 1
            rows.append(("added", name, master, "", x, y))
            continue
        start_master, start_x, start_y, _ = start_cells[name]
        if master != start_master:
            counts["resized"] += 1
            rows.append(("resized", name, master, start_master, x, y))
        if (x, y) != (start_x, start_y):
            counts["moved"] += 1
            rows.append(("moved", name, master, start_master, x, y))
        if SPARE.match(name) and driving(name, result_pins, result_nets) and not driving(name, start_pins, start_nets):
            counts["spares used"] += 1
            rows.append(("spare used", name, master, start_master, x, y))
    for name, (master, x, y, orient) in sorted(start_cells.items()):
        if name not in result_cells:
            counts["removed"] += 1
            rows.append(("removed", name, "", master, x, y))

    # Nets whose wiring or pins differ, or that are new
    rerouted = 0
    for net, data in result_nets.items():
        before = start_nets.get(net)
        if before is None or before["wires"] != data["wires"] or before["pins"] != data["pins"]:
            rerouted += 1
            rows.append(("net rerouted" if before else "net added", net, "", "", "", ""))
    removed_nets = sum(1 for net in start_nets if net not in result_nets)
    counts["nets rerouted or added"] = rerouted
    counts["nets removed"] = removed_nets

    total = len(start_cells)
    touched = counts["added"] + counts["moved"]
    with open(args.list, "w") as output:
        output.write(f"# Generated by eco/eco_changes.py: {args.name}, {args.result} against {args.start}\n")
        output.write("change\tname\tmaster\tstart master\tx\ty\n")
        for row in rows:
            output.write("\t".join(str(field) for field in row) + "\n")
    with open(args.summary, "w") as output:
        output.write(f"# Generated by eco/eco_changes.py: {args.name}, {args.result} against {args.start}\n")
        output.write(f"start instances {total}\n")
        for key, value in counts.items():
            output.write(f"{key} {value}\n")
        output.write(f"added or moved {touched} ({100.0 * touched / total:.2f} % of the start's instances, limit 1 %)\n")
    for key, value in counts.items():
        print(f"eco_changes: {args.name}: {key} {value}")
    print(f"eco_changes: {args.name}: {touched} instances added or moved of {total} in the start, "
          f"{100.0 * touched / total:.2f} %, limit 1 %")
    if touched > total / 100.0:
        print(f"eco_changes: {args.name}: FAIL over the limit of 1 %")
        sys.exit(1)


if __name__ == "__main__":
    main()
