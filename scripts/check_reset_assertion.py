#!/usr/bin/env python3
# Reset assertion check of a netlist
import argparse
import re
import sys

from scan_shift import OUTPUT_PINS, NetlistError, read_netlist

ASYNC_PINS = {"SETN", "RESETN"}
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|fakeram)")
MACRO_OUTPUTS = re.compile(r"rd_out")


# Split a connection into its bit nets
def bit_nets(expression):
    if expression.startswith("{") and expression.endswith("}"):
        return [net for net in expression[1:-1].split(",") if net]
    return [expression] if expression else []


# Map each net to the cell inputs and assigned nets that it reaches
def load_map(instances, assigns):
    loads = {}
    for name, instance in instances.items():
        macro = instance["master"].startswith("fakeram")
        for pin, expression in instance["pins"].items():
            output = MACRO_OUTPUTS.match(pin) if macro else pin in OUTPUT_PINS
            if output:
                continue
            for net in bit_nets(expression):
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns.items():
        loads.setdefault(right, []).append((None, left))
    return loads


# Follow a net through combinational cells to the sequential inputs it reaches
def endpoints(net, instances, loads):
    reached, seen, pending = [], {net}, [net]
    while pending:
        current = pending.pop()
        for name, pin in loads.get(current, []):
            if name is None:
                following = [pin]
            elif SEQUENTIAL.match(instances[name]["master"]):
                reached.append((name, pin))
                continue
            else:
                following = [n for p, n in instances[name]["pins"].items() if p in OUTPUT_PINS]
            for next_net in following:
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    pending.append(next_net)
    return reached


def group_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--show", type=int, default=10, help="endpoints listed for each source")
    args = parser.parse_args()

    try:
        _, instances, assigns = read_netlist(args.netlist)
    except (OSError, ValueError, NetlistError) as error:
        print(f"reset assertion: cannot read {args.netlist}: {error}")
        print("reset assertion: FAIL")
        return 1
    loads = load_map(instances, assigns)

    # Find the asynchronously cleared registers
    sources = sorted(name for name, instance in instances.items()
                     if ASYNC_PINS & set(instance["pins"]) and SEQUENTIAL.match(instance["master"]))
    print(f"reset assertion: {len(instances)} cells, {len(sources)} asynchronously cleared registers")
    if not sources:
        print("reset assertion: no asynchronously cleared register found")
        print("reset assertion: FAIL")
        return 1

    # Allow only registers of the same synchroniser behind each of them
    failures = 0
    for source in sources:
        outputs = [net for pin, net in instances[source]["pins"].items() if pin in OUTPUT_PINS and net]
        reached = [hit for net in outputs for hit in endpoints(net, instances, loads)]
        outside = [(name, pin) for name, pin in reached if group_of(name) != group_of(source)]
        inside = len(reached) - len(outside)
        if outside:
            failures += 1
            print(f"reset assertion: {source} reaches {len(outside)} register inputs outside its synchroniser, FAIL")
            for name, pin in outside[:args.show]:
                print(f"  {name}/{pin} ({instances[name]['master']})")
        else:
            print(f"reset assertion: {source} reaches {inside} register inputs, all in {group_of(source) or 'the top'}")

    if failures:
        print(f"reset assertion: {failures} of {len(sources)} registers reach synchronous logic asynchronously")
        print("reset assertion: FAIL")
        return 1
    print("reset assertion: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
