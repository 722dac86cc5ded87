#!/usr/bin/env python3
# Customer targets of the layout and the schedule
import argparse
import re
import subprocess
import sys
import tomllib

# The specification's limits; a limit file may only tighten them
LIMITS = {
    "slvt_share_pct": 28.0,
    "utilisation_pct": 46.0,
    "utilisation_tolerance_pct": 1.0,
    "element_latency_cycles": 9,
    "read_to_write_cycles": 44,
}
# The reserve is a floor, so a limit file may only raise it
L6_RESERVE_PS = 350.0
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class Unmeasurable(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, measure):
        try:
            measured, passed = measure()
            result = {True: "PASS", False: "FAIL", None: "figure"}[passed]
        except Unmeasurable as reason:
            measured, result = f"not measurable: {reason}", "FAIL"
        except (OSError, KeyError, ValueError, IndexError, subprocess.SubprocessError) as error:
            measured, result = f"not measurable: {type(error).__name__}: {error}", "FAIL"
        self.rows.append((target, limit, measured, result))
        print(f"check_targets: {target}: {measured}, {result}")
        sys.stdout.flush()

    def show(self):
        headings = ("target", "limit", "measured", "result")
        widths = [max(len(str(row[column])) for row in self.rows + [headings]) for column in range(4)]
        line = "  ".join("-" * width for width in widths)
        print(line)
        print("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)))
        print(line)
        for row in self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
        print(line)
        return sum(1 for row in self.rows if row[3] == "FAIL")


# Read the limits, tightened by a limit file
def read_limits(path):
    limits = dict(LIMITS, l6_reserve_ps=L6_RESERVE_PS)
    if path is None:
        return limits
    with open(path, "rb") as source:
        given = tomllib.load(source)
    for key, value in given.items():
        if key in ("port_skew_ps", "port_insertion_ps"):
            limits[key] = value
        elif key == "l6_reserve_ps":
            limits[key] = max(value, L6_RESERVE_PS)
        elif key in LIMITS and key != "utilisation_pct":
            limits[key] = min(value, LIMITS[key])
        else:
            raise ValueError(f"{path}: {key} is not a limit that can be tightened")
    return limits


def unmeasurable(reason):
    raise Unmeasurable(reason)


# Count the standard cells of a DEF by threshold voltage
def slvt_share(def_path):
    total = slvt = 0
    in_components = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            vt = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            if vt is None or master.startswith(PHYSICAL_CELLS):
                continue
            total += 1
            slvt += vt.group(1) == "SL"
    if total == 0:
        raise Unmeasurable(f"no standard cell in {def_path}")
    return slvt, total


def floorplan_utilisation(report_path):
    with open(report_path) as source:
        match = re.search(r"^utilisation ([\d.]+) %", source.read(), re.M)
    if match is None:
        raise Unmeasurable(f"no utilisation line in {report_path}")
    return float(match.group(1))


# Run the schedule check at the design's lane count
def schedule_latencies(command, lanes):
    print(f"check_targets: {command} check --lanes {lanes}")
    sys.stdout.flush()
    run = subprocess.run(command.split() + ["check", "--lanes", str(lanes)], capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        raise Unmeasurable(f"the schedule check exits {run.returncode}: {run.stdout.strip().splitlines()[-1:]}")
    lines = run.stdout.splitlines()
    header = next(line.split() for line in lines if line.split()[:1] == ["LANES"])
    row = next(line.split() for line in lines if line.split()[:1] == [str(lanes)])
    values = dict(zip(header, row))
    return int(values["lat_a"]), int(values["lat_b"]), int(values["violations"])


# Read the clock arrival at the port registers, one report a corner
def read_port_clocks(path):
    report = {"trees": {}, "interfaces": {}}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "corner":
                report["corner"] = words[1]
            elif words[0] == "parasitics":
                report["parasitics"] = words[1]
            elif words[0] == "clock":
                report["trees"][words[1]] = (words[5] == "yes", int(words[3]))
            elif words[0] == "l6":
                report["l6"] = {"pins": int(words[2]), "slack": float(words[4]), "pin": words[6]}
            elif words[0] == "interface":
                report["interfaces"][words[1]] = {
                    "clock": words[2], "registers": int(words[4]),
                    "min": float(words[6]), "mean": float(words[8]), "max": float(words[10])}
    if not report["interfaces"]:
        raise Unmeasurable(f"no interface in {path}")
    return report


def main():
    parser = argparse.ArgumentParser(description="Measure the targets that sign-off does not.")
    parser.add_argument("--def", dest="def_path", required=True, help="layout for the cell count")
    parser.add_argument("--floorplan-report", required=True)
    parser.add_argument("--port-clocks", nargs="*", default=[], help="clock arrival reports, one a corner")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--schedule", default="python3 model/schedule.py")
    parser.add_argument("--limits", help="limit file that tightens the specification's limits")
    parser.add_argument("--rounding", action="store_true",
                        help="the layout holds ECO 1's rounding, which spends the L6 reserve, so L6 slack need only be positive")
    args = parser.parse_args()

    try:
        limits = read_limits(args.limits)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_targets: ERROR {error}")
        return 1
    table = Table()
    print(f"check_targets: layout {args.def_path}, LANES={args.lanes}")

    def slvt():
        count, total = slvt_share(args.def_path)
        share = 100.0 * count / total
        return f"{share:.2f} % ({count} of {total} cells)", share <= limits["slvt_share_pct"]

    table.add("SLVT share of cells", f"at most {limits['slvt_share_pct']:g} %", slvt)

    def utilisation():
        value = floorplan_utilisation(args.floorplan_report)
        return f"{value:.2f} %", abs(value - limits["utilisation_pct"]) <= limits["utilisation_tolerance_pct"]

    table.add("utilisation at the floorplan",
              f"{limits['utilisation_pct']:g} +- {limits['utilisation_tolerance_pct']:g} %", utilisation)

    latencies = {}

    def element_latency():
        latencies["values"] = schedule_latencies(args.schedule, args.lanes)
        element, _, violations = latencies["values"]
        return f"{element} cycles, {violations} conflicts", element <= limits["element_latency_cycles"] and violations == 0

    table.add("element to use in the next row", f"at most {limits['element_latency_cycles']} cycles", element_latency)

    def read_to_write():
        if "values" not in latencies:
            raise Unmeasurable("the schedule check did not run")
        _, cycles, _ = latencies["values"]
        return f"{cycles} cycles", cycles <= limits["read_to_write_cycles"]

    table.add("factor read to weight write", f"at most {limits['read_to_write_cycles']} cycles", read_to_write)

    # Clock arrival at the port registers of each interface and corner
    if not args.port_clocks:
        table.add("port register clocks", "-", lambda: unmeasurable("no timing report given"))
    skew_limit = limits.get("port_skew_ps")
    insertion_limit = limits.get("port_insertion_ps")
    limit_text = ", ".join(text for text in (
        f"skew at most {skew_limit:g} ps" if skew_limit is not None else "",
        f"insertion at most {insertion_limit:g} ps" if insertion_limit is not None else "") if text) or "none set"
    for path in args.port_clocks:
        try:
            report = read_port_clocks(path)
        except (OSError, ValueError, IndexError, Unmeasurable) as error:
            table.add(f"port register clocks ({path})", limit_text,
                      lambda error=error: unmeasurable(str(error)))
            continue
        for interface, figures in report["interfaces"].items():
            def port_clock(report=report, figures=figures):
                tree, sinks = report["trees"].get(figures["clock"], (False, 0))
                if not tree:
                    raise Unmeasurable(f"{figures['clock']} has no clock tree (its port drives {sinks} pins)")
                skew = figures["max"] - figures["min"]
                measured = (f"insertion {figures['mean']:.1f} ps ({figures['min']:.1f} to {figures['max']:.1f}), "
                            f"skew {skew:.1f} ps, {figures['registers']} registers, {report['parasitics']} parasitics")
                if skew_limit is None and insertion_limit is None:
                    return measured, None
                passed = (skew_limit is None or skew <= skew_limit) and \
                         (insertion_limit is None or figures["max"] <= insertion_limit)
                return measured, passed

            table.add(f"port register clocks, {interface} ({figures['clock']}) at {report['corner']}",
                      limit_text, port_clock)

        # Setup slack of the L6 result registers, the reserve that ECO 1 spends
        if report["corner"] == "SS":
            def l6_reserve(report=report):
                if "l6" not in report:
                    raise Unmeasurable(f"no l6 line in {path}")
                l6 = report["l6"]
                measured = f"{l6['slack']:.1f} ps worst of {l6['pins']} pins ({l6['pin']}), {report['parasitics']} parasitics"
                return measured, l6["slack"] >= limits["l6_reserve_ps"]

            if args.rounding:
                table.add("L6 setup slack at SS, rounding in place", "at least 0 ps",
                          lambda report=report: (l6_reserve(report)[0], report["l6"]["slack"] >= 0.0))
            else:
                table.add("L6 setup reserve at SS", f"at least {limits['l6_reserve_ps']:g} ps", l6_reserve)

    failures = table.show()
    print(f"check_targets: {len(table.rows) - failures} rows without failure, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
