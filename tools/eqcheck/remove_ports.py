#!/usr/bin/env python3
# Output port removal from a gate netlist

import re
import sys


def remove_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) != len(ports) - len(names):
        sys.exit(f"remove_ports: {top} lacks one of {' '.join(names)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Turn each declaration into a wire, so that its drivers stay connected
    for name in names:
        pattern = r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;"
        text, found = re.subn(pattern, lambda match: "wire " + (match.group(2) or "") + name + ";", text, count=1)
        if not found:
            sys.exit(f"remove_ports: no output declaration of {name}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT TOP PORT...")
    source, target, top, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(remove_ports(text, top, names))
    print(f"remove_ports: {' '.join(names)} removed from {top} in {target}")


if __name__ == "__main__":
    main()
