#!/usr/bin/env python3
# ECO 3 wiring of the rerouted nets, put into the rewired DEF

import argparse
import re
import sys

RECORD_START = re.compile(r"^\s*- (\S+)")


def stop(message):
    sys.exit(f"eco3 splice: {message}")


def section(lines, name):
    starts = [index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith(f"END {name}")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        stop(f"no single {name} section")
    return starts[0], ends[0]


# Records of a section by name, each the list of its lines
def records(lines, start, end):
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = RECORD_START.match(line)
        if match:
            current = match.group(1)
            if current in result:
                stop(f"{current} appears twice")
            result[current] = []
            order.append(current)
        if current is None:
            stop(f"a line outside any record: {line.strip()}")
        result[current].append(line)
    for name, text in result.items():
        if not text[-1].rstrip().endswith(";"):
            stop(f"record {name} does not end with ';'")
    return result, order


# The pins of a net record, in the order written
def pins(record):
    head = " ".join(record).split(" + ")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", RECORD_START.sub("", head))


def read(path):
    with open(path) as source:
        return source.read().split("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="the rewired DEF, every other net as it was")
    parser.add_argument("--routed", required=True, help="the router's DEF, with the rerouted nets")
    parser.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as source:
        rerouted = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    patched = read(args.patched)
    routed = read(args.routed)
    print(f"eco3 splice: {len(rerouted)} nets to take from {args.routed}")

    # The vias that the router may use must be those of the rewired DEF
    via_start, via_end = section(patched, "VIAS")
    routed_via_start, routed_via_end = section(routed, "VIAS")
    if patched[via_start:via_end + 1] != routed[routed_via_start:routed_via_end + 1]:
        stop("the router's DEF defines other vias than the rewired DEF")

    # Every other section up to the nets must be the same in both
    net_start, net_end = section(patched, "NETS")
    routed_net_start, routed_net_end = section(routed, "NETS")
    for name in ("COMPONENTS", "PINS"):
        first, last = section(patched, name)
        routed_first, routed_last = section(routed, name)
        if patched[first:last + 1] != routed[routed_first:routed_last + 1]:
            stop(f"the {name} section differs between the two DEFs")

    # Replace the records of the rerouted nets
    old, order = records(patched, net_start, net_end)
    new, _ = records(routed, routed_net_start, routed_net_end)
    for name in rerouted:
        key = name if name in old else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in old or key not in new:
            stop(f"net {name} is missing from one of the DEFs")
        if "+ ROUTED" not in "".join(new[key]):
            stop(f"net {name} has no wiring in the router's DEF")
        if pins(old[key]) != pins(new[key]):
            stop(f"net {name} has other pins in the router's DEF")
        old[key] = new[key]
    body = [line for name in order for line in old[name]]
    with open(args.out, "w") as output:
        output.write("\n".join(patched[:net_start + 1] + body + patched[net_end:]))
    print(f"eco3 splice: {len(rerouted)} of {len(order)} nets rerouted, written to {args.out}")


if __name__ == "__main__":
    main()
