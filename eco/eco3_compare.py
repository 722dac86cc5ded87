#!/usr/bin/env python3
# Connections of the layout's netlist against the rewired netlist

import argparse
import sys

from eco2_netlist import Netlist


def connections(path):
    with open(path) as source:
        netlist = Netlist(source.read())
    result = {}
    for name, instance in netlist.instances.items():
        pins = {pin: net for pin, net in instance["pins"].items() if net}
        result[name.strip()] = (instance["cell"], pins)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", required=True)
    parser.add_argument("--layout", required=True)
    args = parser.parse_args()

    expected = connections(args.expected)
    layout = connections(args.layout)
    faults = [f"{name} is missing from the layout" for name in sorted(set(expected) - set(layout))]
    faults += [f"{name} is only in the layout" for name in sorted(set(layout) - set(expected))]
    for name in sorted(set(expected) & set(layout)):
        if expected[name] != layout[name]:
            faults.append(f"{name} differs: {expected[name]} against {layout[name]} in the layout")
    print(f"eco3 compare: {len(expected)} instances in {args.expected}, {len(layout)} in {args.layout}")
    for fault in faults[:20]:
        print(f"eco3 compare: FAIL {fault}")
    if faults:
        sys.exit(f"eco3 compare: FAIL, {len(faults)} differences")
    print("eco3 compare: PASS, every instance has the same cell and connections")


if __name__ == "__main__":
    main()
