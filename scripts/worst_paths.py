#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

CLOCKS = ["clk", "hclk"]
# The sign-off keeps five paths of each group
PATHS_PER_GROUP = 5
# Mode, corner, report and path type of each table
CHECKS = [
    ("func", "SS", "setup", "max"),
    ("func", "FF", "hold", "min"),
    ("shift", "SS", "setup", "max"),
    ("shift", "FF", "hold", "min"),
]
NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^((?:\s*{NUMBER}|\s+\d+)+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
VALUE_LINE = re.compile(rf"^((?:\s*{NUMBER})+)\s+(?:([\^v])\s+)?(\S.*)$")
KNOWN_VALUES = {
    "clock source latency", "clock network delay (propagated)", "clock uncertainty",
    "clock reconvergence pessimism", "input external delay", "output external delay",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "clock gating setup time", "clock gating hold time", "max_delay", "min_delay",
    "data arrival time", "data required time", "time borrowed from endpoint", "slack (MET)", "slack (VIOLATED)",
}
MARKER = re.compile(r"^worst paths: path (\S+)$")


class ReportError(Exception):
    pass


class TimingPath:
    def __init__(self, source, line_number):
        self.source = source
        self.line_number = line_number
        self.start = self.end = self.group = self.kind = None
        self.start_port = False
        self.points = []
        self.launch_time = self.launch_index = self.arrival_index = None
        self.arrival = self.required = self.slack = None

    def where(self):
        return f"{self.source}:{self.line_number}"

    def data_points(self):
        """Pins from the launch to the endpoint, with the launch clock pin left out"""
        if self.launch_time is None:
            raise ReportError(f"{self.where()}: the path has no launch point")
        points = self.points[self.launch_index + 1:self.arrival_index]
        if not points or points[-1]["output"]:
            raise ReportError(f"{self.where()}: the data path does not end at an input pin")
        return points

    def summary(self):
        points = self.data_points()
        # a full adder's SN follows its own CON, so cells count by instance
        cells = []
        for point in points:
            instance = point["pin"].rsplit("/", 1)[0]
            if point["output"] and not point["port"] and instance not in cells:
                cells.append(instance)
        if not self.start_port:
            if not cells or cells[0] != self.start:
                raise ReportError(f"{self.where()}: the data path does not start at {self.start}")
            cells = cells[1:]
        return {
            "start": self.start, "end": points[-1]["pin"], "group": self.group, "slack": self.slack,
            "arrival": self.arrival, "delay": self.arrival - self.launch_time, "cells": len(cells),
            "points": points,
        }


def parse_report(path, text=None):
    """Every path of a report_checks report in full format, or an error at the first line not understood"""
    text = Path(path).read_text() if text is None else text
    lines = text.splitlines()
    paths = []
    current = None
    state = "between"
    continuation = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        where = f"{path}:{number}"
        if state == "between":
            if not stripped or MARKER.match(stripped):
                continue
            if stripped.startswith("Startpoint: "):
                current = TimingPath(path, number)
                current.start = stripped.split()[1]
                current.start_port = "(input port" in stripped
                continuation = "start" if len(stripped.split()) == 2 else None
                state = "header"
                continue
            if stripped == "No paths found.":
                raise ReportError(f"{where}: no path found")
            raise ReportError(f"{where}: expected a Startpoint line, read '{stripped}'")
        if state == "header":
            if stripped.startswith("(") and continuation:
                if continuation == "start":
                    current.start_port = stripped.startswith("(input port")
                continuation = None
                continue
            continuation = None
            if stripped.startswith("Endpoint: "):
                current.end = stripped.split()[1]
                continuation = "end" if len(stripped.split()) == 2 else None
            elif stripped.startswith("Path Group: "):
                current.group = stripped[len("Path Group: "):]
            elif stripped.startswith("Path Type: "):
                current.kind = stripped[len("Path Type: "):]
                if current.kind not in ("max", "min"):
                    raise ReportError(f"{where}: unknown path type {current.kind}")
            elif not stripped:
                continue
            elif stripped.split()[:5] == ["Fanout", "Cap", "Slew", "Delay", "Time"] or \
                    stripped.split()[:3] == ["Delay", "Time", "Description"] or \
                    stripped.split()[:4] == ["Cap", "Slew", "Delay", "Time"]:
                continue
            elif set(stripped) == {"-"}:
                if None in (current.end, current.group, current.kind):
                    raise ReportError(f"{where}: path header without Endpoint, Path Group or Path Type")
                state = "launch"
            else:
                raise ReportError(f"{where}: unexpected header line '{stripped}'")
            continue
        if not stripped:
            if state == "required":
                continue
            raise ReportError(f"{where}: blank line inside a path")
        if set(stripped) == {"-"}:
            continue
        pin = PIN_LINE.match(line)
        if pin:
            numbers = pin.group(1).split()
            point = {
                "pin": pin.group(3), "cell": pin.group(4), "edge": pin.group(2),
                "delay": float(numbers[-2]), "time": float(numbers[-1]),
                "output": len(numbers) == 5,
                "port": pin.group(4) in ("in", "out"),
            }
            if state == "launch":
                current.points.append(point)
                if not current.start_port and point["pin"].startswith(current.start + "/") and not point["output"]:
                    current.launch_time = point["time"]
                    current.launch_index = len(current.points) - 1
            continue
        value = VALUE_LINE.match(line)
        if not value:
            raise ReportError(f"{where}: line not understood '{stripped}'")
        description = value.group(3)
        numbers = [float(word) for word in value.group(1).split()]
        if description not in KNOWN_VALUES and not re.fullmatch(r"clock \S+ \((rise|fall) edge\)", description):
            raise ReportError(f"{where}: unknown line '{stripped}'")
        if state == "launch":
            if description == "input external delay":
                if not current.start_port:
                    raise ReportError(f"{where}: input delay on a path from a register")
                current.launch_time = numbers[-1]
                current.launch_index = len(current.points) - 1
            elif description == "data arrival time":
                current.arrival = numbers[-1]
                current.arrival_index = len(current.points)
                state = "required"
        elif state == "required":
            if description == "data required time" and current.required is None:
                current.required = numbers[-1]
            elif description.startswith("slack"):
                current.slack = numbers[-1]
                if current.arrival is None or current.required is None:
                    raise ReportError(f"{where}: slack without arrival and required times")
                computed = current.required - current.arrival if current.kind == "max" else current.arrival - current.required
                if abs(computed - current.slack) > 2e-4:
                    raise ReportError(f"{where}: slack {current.slack} does not follow from the arrival and required times")
                paths.append(current)
                current = None
                state = "between"
    if state != "between":
        raise ReportError(f"{path}: the report ends inside a path (line {len(lines)}, state {state})")
    if not paths:
        raise ReportError(f"{path}: no path in the report")
    return paths


def signoff_paths(signoff, mode, corner, check):
    report = Path(signoff) / "timing" / mode / corner / f"{check}.rpt"
    if not report.exists():
        raise ReportError(f"{report}: missing")
    chosen = {}
    for path in parse_report(report):
        if path.group in CLOCKS:
            chosen.setdefault(path.group, []).append(path.summary())
    for clock in CLOCKS:
        count = len(chosen.get(clock, []))
        if count != PATHS_PER_GROUP:
            raise ReportError(f"{report}: {count} paths of group {clock}, not {PATHS_PER_GROUP}")
    return report, chosen


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ReportError(f"name {text} can't be written as a Tcl word")
    return "{" + text + "}"


def write_requests(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode, corner, check, kind in CHECKS:
        report, chosen = signoff_paths(args.signoff, mode, corner, check)
        lines = [f"# Generated by scripts/worst_paths.py from {report}"]
        count = 0
        for clock in CLOCKS:
            for index, path in enumerate(chosen[clock], 1):
                start = path["start"]
                through = [point["pin"] for point in path["points"] if point["output"] and not point["port"]]
                end_edge = "rise" if path["points"][-1]["edge"] == "^" else "fall"
                lines.append(f"lappend requests [list {clock}.{index} {kind} {tcl_word(start)} "
                             f"[list {' '.join(tcl_word(pin) for pin in through)}] {tcl_word(path['end'])} {end_edge}]")
                count += 1
        (out / f"requests_{mode}_{corner}.tcl").write_text("\n".join(lines) + "\n")
        print(f"worst paths: {report}: {count} paths of {', '.join(CLOCKS)} to time again")
    return 0


def own_paths(report):
    """Paths of the own session, by the request name above each"""
    text = Path(report).read_text()
    found = {}
    blocks = re.split(r"^worst paths: path (\S+)\n", text, flags=re.M)
    if len(blocks) < 3:
        raise ReportError(f"{report}: no path of the own session")
    for name, block in zip(blocks[1::2], blocks[2::2]):
        paths = parse_report(f"{report} ({name})", block)
        if len(paths) != 1:
            raise ReportError(f"{report}: {len(paths)} paths for {name}, not one")
        found[name] = paths[0]
    return found


def wire_delay(path):
    """Net delay of the data path: the delay at each input pin, from the own session's input_pins field"""
    points = path.data_points()
    inputs = [point for point in points if not point["output"]]
    if len(inputs) < 1:
        raise ReportError(f"{path.where()}: no input pin on the data path; run with -fields input_pins")
    return sum(point["delay"] for point in inputs)


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def rst_name(text):
    return "``" + text + "``"


def write_record(args):
    sections = []
    name = args.name
    title = f"{args.title} ({name})"
    sections.append(title)
    sections.append("-" * len(title))
    sections.append("")
    sections.extend(textwrap.wrap(
        f"The sign-off run is {args.run}, with the final netlist of its layout. "
        "The wire delay, its share and the own slack come from the own timing session, and every other "
        "figure from the sign-off's report.", 79, break_long_words=False, break_on_hyphens=False))
    sections.append("")
    checked = 0
    for mode, corner, check, kind in CHECKS:
        report, chosen = signoff_paths(args.signoff, mode, corner, check)
        own = own_paths(Path(args.out) / f"own_{mode}_{corner}.rpt")
        rows = []
        for clock in CLOCKS:
            for index, path in enumerate(chosen[clock], 1):
                key = f"{clock}.{index}"
                if key not in own:
                    raise ReportError(f"own session of {mode} {corner}: no path {key}")
                mine = own[key]
                own_summary = mine.summary()
                if own_summary["end"] != path["end"] or mine.start != path["start"]:
                    raise ReportError(f"own session of {mode} {corner}: path {key} runs from {mine.start} to "
                                      f"{own_summary['end']}, not from {path['start']} to {path['end']}")
                if own_summary["cells"] != path["cells"]:
                    raise ReportError(f"own session of {mode} {corner}: path {key} has {own_summary['cells']} cells, "
                                      f"the sign-off's {path['cells']}")
                wires = wire_delay(mine)
                share = 100.0 * wires / own_summary["delay"] if own_summary["delay"] > 0 else 0.0
                rows.append([
                    clock, rst_name(path["start"]), rst_name(path["end"]),
                    f"{path['slack'] * 1000:+.1f}", f"{own_summary['slack'] * 1000:+.1f}",
                    f"{path['delay'] * 1000:.1f}", str(path["cells"]),
                    f"{wires * 1000:.1f}", f"{share:.1f}%",
                ])
                checked += 1
        heading = f"{check.capitalize()} at {corner}, {mode} mode"
        sections.append(heading)
        sections.append("~" * len(heading))
        sections.append("")
        sections.extend(table(rows, ["clock", "start", "end", "slack (ps)", "own slack (ps)",
                                     "data path (ps)", "cells", "wire delay (ps)", "wire share"]))
        sections.append("")
    update_record(Path(args.rst), name, sections)
    print(f"worst paths: {checked} paths of {name} written to {args.rst}")
    return 0


HEAD = """.. Generated by make worst-paths (scripts/worst_paths.py); edit the generator, not this file.

Worst paths
===========

Each table holds the five worst paths of each clock group (clk, hclk) as the
sign-off keeps them in its timing reports: setup at SS and hold at FF, in func
and shift mode. The paths of the path delay and asynchronous groups (the
resets and the crossings under set_max_delay) are left out.

The start, end, slack, data path delay and cell count are read from the
sign-off's report. The data path runs from the launch register's clock pin,
or from the input port after its external delay, to the endpoint pin. The
cell count takes each cell with an output on the data path once, buffers and
delay cells included and the launch register left out.

The sign-off's report lists output pins only, so each of its delays holds the
wire before the pin as well. The wire delay and the own slack therefore come
from an own timing session on the same netlist and parasitics, with the
sign-off's effective constraints of each mode and corner, which times each
path again through the same pins and reports its input pins. The wire delay
is the sum of the delays at the input pins of the data path, and its share is
taken of the own session's data path delay. It is the RC delay of the nets
alone: the wire's capacitance slows the cell that drives it, and that part
stays in the cell delays. The own session reads the kit's Liberty views and
the sign-off its own copy of the sequential ones, so both slacks are given.
"""

SECTION = re.compile(r"^\.\. worst paths of (\S+)$", re.M)


def update_record(path, name, lines):
    """Replace this revision's section, and keep the others in their order"""
    sections = {}
    order = []
    if path.exists():
        text = path.read_text()
        parts = SECTION.split(text)
        for section_name, body in zip(parts[1::2], parts[2::2]):
            sections[section_name] = body.strip("\n")
            order.append(section_name)
    if name not in order:
        order.append(name)
    sections[name] = "\n".join(lines).strip("\n")
    out = [HEAD]
    for section_name in order:
        out.append(f".. worst paths of {section_name}\n")
        out.append(sections[section_name] + "\n")
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    requests = commands.add_parser("requests", help="read the sign-off's reports and write the own session's requests")
    record = commands.add_parser("record", help="join the sign-off's reports and the own session into the record")
    for command in (requests, record):
        command.add_argument("--signoff", required=True, help="sign-off output folder")
        command.add_argument("--out", required=True, help="folder of the requests and the own session's reports")
    record.add_argument("--netlist", required=True)
    record.add_argument("--name", required=True, help="name of the revision's section")
    record.add_argument("--title", required=True)
    record.add_argument("--rst", required=True)
    record.add_argument("--run", required=True, help="how the record names the sign-off run and its commit")
    args = parser.parse_args()
    try:
        return write_requests(args) if args.command == "requests" else write_record(args)
    except ReportError as error:
        print(f"worst paths: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
