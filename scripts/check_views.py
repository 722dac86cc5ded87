#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import argparse
import fnmatch
import functools
import glob
import hashlib
import os
import re
import subprocess
import sys
import tomllib

TOP = "minv"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
STRAP_LAYERS = ["M8", "M9"]
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*$")
VT_BY_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def result(self, ok, name, detail):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        self.failed |= not ok
        self.lines.append(line)
        print(line, flush=True)

    def note(self, text):
        self.lines.append(f"note: {text}")
        print(f"note: {text}", flush=True)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Verilog netlist

def netlist_ports(path):
    text = open(path).read()
    header = re.search(rf"\bmodule\s+{TOP}\b.*?;(.*?)\bendmodule", text, re.S)
    if not header:
        raise ValueError(f"{path}: no module {TOP}")
    ports = {}
    groups = []
    body = header.group(1)
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            msb_value = int(msb) if msb is not None else None
            lsb_value = int(lsb) if lsb is not None else None
            groups.append((name, direction, msb_value, lsb_value))
            for bit in expand(name, msb_value, lsb_value):
                ports[bit] = direction
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+\S+\s*\(", body, re.M):
        cell = match.group(1)
        if cell not in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            cells[cell] = cells.get(cell, 0) + 1
    return ports, groups, cells


def netlist_nets(path, ports):
    """Nets of the netlist: its wires and port bits, those joined by an assign counted once."""
    text = open(path).read()
    parent = {name: name for name in ports}
    for match in re.finditer(r"^\s*wire\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        msb, lsb, names = match.groups()
        for name in names.split(","):
            for bit in expand(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None):
                parent[bit] = bit

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        left, right = (name.lstrip("\\") for name in match.groups())
        if left in parent and right in parent:
            parent[root(left)] = root(right)
    return sum(1 for name in parent if root(name) == name)


# LEF abstract

def lef_macro(path):
    pins = {}
    obstructions = set()
    size = None
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": {}}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin and not in_obstruction:
            box = tuple(float(word) for word in words[1:5])
            pins[pin]["layers"].setdefault(layer, []).append(box)
    return size, pins, obstructions


def die_size(def_path):
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x1, y1, x2, y2 = (int(value) for value in match.groups())
                return x2 - x1, y2 - y1
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no DIEAREA ahead of the components")


def def_units(def_path):
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no UNITS line")


def read_lef_back(lef_path, platform, work):
    """Read the abstract into OpenROAD after the kit's technology; return its pin count and a summary."""
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "read_lef.tcl")
    with open(script, "w") as out:
        out.write("# Generated by scripts/check_views.py: the abstract read into OpenROAD\n")
        out.write(f"read_lef {os.path.join(platform, 'lef', 'asap7_tech_1x_201209.lef')}\n")
        out.write(f"read_lef {os.path.abspath(lef_path)}\n")
        out.write(f"set master [[ord::get_db] findMaster {TOP}]\n")
        out.write("set counts {}\n")
        out.write("foreach mterm [$master getMTerms] { dict incr counts [string tolower [$mterm getSigType]] }\n")
        out.write('puts "readback: [llength [$master getMTerms]] pins, [expr {[$master getWidth] / 1000.0}] x '
                  '[expr {[$master getHeight] / 1000.0}] um, $counts"\n')
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=300)
    text = run.stdout + run.stderr
    with open(os.path.join(work, "read_lef.log"), "w") as out:
        out.write(text)
    match = re.search(r"^readback: (\d+) pins, (.*)$", text, re.M)
    if run.returncode != 0 or not match or re.search(r"\[(ERROR|WARNING)", text):
        return None
    return int(match.group(1)), match.group(2)


def read_layout(path, session, work):
    """Read a database or DEF in a session of the layout tool; return its top, die, counts and pins."""
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, f"read_{os.path.basename(path).replace('.', '_')}.log")
    environment = dict(os.environ, HANDOFF_READ_FILE=os.path.abspath(path))
    with open(log, "w") as out:
        run = subprocess.run(session, shell=True, env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=900)
    text = open(log).read()
    problems = [line.strip() for line in text.splitlines() if re.search(r"\[(ERROR|WARNING)|^Error", line)]
    if run.returncode != 0 or "readback: done" not in text or problems:
        reason = problems[0] if problems else "no end of the read-back"
        return None, f"exit {run.returncode}, {reason}, see {log}"
    layout = {"pins": {}}
    for line in text.splitlines():
        words = line.split()
        if words[:1] != ["readback:"] or len(words) < 2:
            continue
        if words[1] == "top":
            layout["top"] = words[2]
        elif words[1] == "die":
            x1, y1, x2, y2 = (float(word) for word in words[2:6])
            layout["die"] = (x2 - x1, y2 - y1)
        elif words[1] in ("instances", "nets"):
            layout[words[1]] = int(words[2])
        elif words[1] == "pin":
            layout["pins"][words[2]] = (words[3], words[4])
    missing = [key for key in ("top", "die", "instances", "nets") if key not in layout]
    if missing or not layout["pins"]:
        return None, f"no {', '.join(missing) or 'pins'} in the read-back, see {log}"
    return layout, log


# Checksums

def handoff_files(corners):
    files = ["minv.gds", "minv.lef", "minv.v", "minv_physical.v", "minv.odb", "minv.def", "minv_func.sdc", "minv_shift.sdc"]
    for corner in corners:
        files += [f"minv_{corner}.lib", f"minv_{corner}.spef", f"minv_{corner}.spef.txt"]
    return sorted(files)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0].strip('"') if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read())
    position = 0

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")

    root = Group("file", [])
    parse_body(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(library, path):
    cells = [cell for cell in library.children("cell") if cell.name() == TOP]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {TOP}")
    cell = cells[0]
    types = {group.name(): group for group in library.children("type")}
    pins = {}
    for group in cell.children("pin"):
        pins[group.name()] = (group.attributes.get("direction"), group)
    for bus in cell.children("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise ValueError(f"{path}: bus {bus.name()} has no type")
        first = int(bus_type.attributes["bit_from"])
        last = int(bus_type.attributes["bit_to"])
        inner = {group.name(): group for group in bus.children("pin")}
        for bit in expand(bus.name(), first, last):
            group = inner.get(bit)
            direction = group.attributes.get("direction") if group else None
            pins[bit] = (direction or bus.attributes.get("direction"), group)
    return cell, pins


def table_value(group, table, at):
    """Value of a one-dimensional table at an index, interpolated linearly."""
    for child in group.groups:
        if child.kind != table:
            continue
        values = [float(value) for value in " ".join(child.attributes["values"]).replace('"', "").replace(",", " ").split()]
        if "index_1" in child.attributes:
            index = [float(value) for value in child.attributes["index_1"][0].strip('"').split(",")]
        else:
            index = template_index(group, child)
        if len(values) != len(index):
            raise ValueError(f"table {table} of {len(values)} values on {len(index)} indices")
        for low in range(len(index) - 1):
            if at <= index[low + 1] or low == len(index) - 2:
                share = (at - index[low]) / (index[low + 1] - index[low])
                return values[low] + share * (values[low + 1] - values[low])
    raise ValueError(f"no {table} table")


TEMPLATES = {}


def template_index(group, table):
    template = TEMPLATES.get(table.name())
    if template is None:
        raise ValueError(f"table template {table.name()} not found")
    return [float(value) for value in template.attributes["index_1"][0].strip('"').split(",")]


def clock_tree_latency(pin_group, kind, slew):
    for timing in pin_group.children("timing"):
        if timing.attributes.get("timing_type") == kind:
            return table_value(timing, "cell_rise", slew)
    return None


def related_clocks(pin_group, kinds):
    clocks = set()
    if pin_group is None:
        return clocks
    for timing in pin_group.children("timing"):
        if timing.attributes.get("timing_type") in kinds:
            clocks.add(timing.attributes.get("related_pin", "").strip('"'))
    return clocks


# Budgets of the specification

def port_budget(entries, port, key):
    base = port.split("[")[0]
    for entry in entries:
        if "func" not in entry.get("modes", []) or key not in entry:
            continue
        if fnmatch.fnmatchcase(base, entry["name"]) or fnmatch.fnmatchcase(port, entry["name"]):
            return entry[key][1], entry
    return None, None


@functools.cache
def kit_liberty(platform, cell, corner):
    suffix = cell.rsplit("_", 1)[1]
    vt = VT_BY_SUFFIX.get(suffix)
    if vt is None:
        raise ValueError(f"driver {cell}: unknown threshold flavour {suffix}")
    for path in sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_{corner.upper()}_nldm_*.lib*"))):
        if "FAKE" in path:
            continue
        opener = "zcat" if path.endswith(".gz") else "cat"
        found = subprocess.run(f"{opener} {path} | grep -q 'cell *( *\"\\?{cell}\"\\? *)'", shell=True)
        if found.returncode == 0:
            return path
    raise ValueError(f"driver {cell}: no {corner.upper()} Liberty file holds it")


def time_model(library_path, corner, groups, pins, library, limits, platform, work):
    """Time the model as a cell of a wrapper against the port budgets; return the slack of each endpoint."""
    load_unit = [value.strip('"').lower() for value in library.attributes.get("capacitive_load_unit", [])]
    if load_unit != ["1", "ff"]:
        raise ValueError(f"{library_path}: capacitive load unit {load_unit} is not 1 fF")
    scale = {"1ps": 1e-3, "1ns": 1.0}.get(library.attributes.get("time_unit", "").replace('"', ""))
    if scale is None:
        raise ValueError(f"{library_path}: time unit {library.attributes.get('time_unit')} is neither 1ps nor 1ns")
    clocks = {entry["name"]: entry for entry in limits["timing"]["clock"] if "func" in entry.get("modes", [])}
    entries = limits["timing"]["port"]

    # Clock tree latency of each clock pin, its earliest and latest register
    latency = {}
    for name in clocks:
        direction, group = pins.get(name, (None, None))
        if group is None:
            raise ValueError(f"{library_path}: no clock pin {name}")
        early = clock_tree_latency(group, "min_clock_tree_path", 0.0)
        late = clock_tree_latency(group, "max_clock_tree_path", 0.0)
        if early is None or late is None:
            raise ValueError(f"{library_path}: clock pin {name} has no clock tree path")
        latency[name] = (early * scale, late * scale)

    # Write the wrapper netlist
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, f"wrapper_{corner}.v")
    with open(wrapper, "w") as out:
        out.write(f"// Generated by scripts/check_views.py: {TOP} as one cell, for the read-back of its {corner} model\n")
        out.write(f"module {TOP}_wrapper ({', '.join(name for name, *_ in groups)});\n")
        for name, direction, msb, lsb in groups:
            width = f" [{msb}:{lsb}]" if msb is not None else ""
            out.write(f"  {direction}{width} {name};\n")
        out.write(f"  {TOP} block ({', '.join(f'.{name}({name})' for name, *_ in groups)});\n")
        out.write("endmodule\n")

    # Write the constraints, each budget of the specification counted from the clock tree's latency
    driver_libraries = set()
    lines = []
    for name, entry in clocks.items():
        period = entry["period_ns"]
        lines.append(f"create_clock -name {name} -period {period / scale:.3f} [get_ports {name}]")
        lines.append(f"set_clock_uncertainty -setup {entry['uncertainty_ns'][1] / scale:.3f} [get_clocks {name}]")
    lines.append(f"set_clock_groups -asynchronous {' '.join(f'-group {name}' for name in clocks)}")
    # Propagate the clocks, as OpenSTA takes the tree's latency off a model's arcs under an ideal clock.
    lines.append("set_propagated_clock [all_clocks]")
    timed = {}
    silent = []
    for port, (direction, group) in sorted(pins.items()):
        if port in clocks:
            continue
        if direction == "input":
            budget, entry = port_budget(entries, port, "input_ns")
            related = related_clocks(group, {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"})
        else:
            budget, entry = port_budget(entries, port, "output_ns")
            related = related_clocks(group, {"rising_edge", "falling_edge"})
        related &= set(clocks)
        if not related:
            silent.append(port)
            continue
        if budget is None:
            raise ValueError(f"port {port} has arcs but no budget in the specification")
        if entry.get("driver"):
            driver_libraries.add(kit_liberty(platform, entry["driver"], corner))
        add = ""
        for clock in sorted(related):
            early, late = latency[clock]
            # An input arrives after the latest register's clock, an output leaves from the earliest.
            if direction == "input":
                delay = budget + late
                lines.append(f"set_input_delay -clock {clock} -max {delay / scale:.3f}{add} [get_ports {{{port}}}]")
            else:
                delay = budget - early
                lines.append(f"set_output_delay -clock {clock} -max {delay / scale:.3f}{add} [get_ports {{{port}}}]")
            add = " -add_delay"
        timed[port if direction == "output" else f"block/{port}"] = port
        if direction == "input" and entry.get("driver"):
            lines.append(f"set_driving_cell -lib_cell {entry['driver']} -pin Y [get_ports {{{port}}}]")
        if direction == "output" and "load_ff" in entry:
            lines.append(f"set_load {entry['load_ff']} [get_ports {{{port}}}]")
    constraints = os.path.join(work, f"wrapper_{corner}.sdc")
    with open(constraints, "w") as out:
        out.write(f"# Generated by scripts/check_views.py from the port budgets of the specification, {corner} model\n")
        out.write("\n".join(lines) + "\n")

    # Run the timer
    script = os.path.join(work, f"wrapper_{corner}.tcl")
    with open(script, "w") as out:
        out.write(f"# Generated by scripts/check_views.py: timing of the {corner} model in its wrapper\n")
        out.write(f"read_liberty {os.path.abspath(library_path)}\n")
        for path in sorted(driver_libraries):
            out.write(f"read_liberty {path}\n")
        out.write(f"read_verilog {os.path.abspath(wrapper)}\n")
        out.write(f"link_design {TOP}_wrapper\n")
        out.write(f"read_sdc {os.path.abspath(constraints)}\n")
        out.write("report_checks -path_delay max -format end -group_path_count 100000 -digits 3 -unique_paths_to_endpoint\n")
        out.write("report_checks -path_delay max -group_path_count 1 -digits 3\n")
        out.write("puts \"readback: done\"\n")
    log = os.path.join(work, f"wrapper_{corner}.log")
    with open(log, "w") as out:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=out, stderr=subprocess.STDOUT, timeout=600)
    text = open(log).read()
    if run.returncode != 0 or "readback: done" not in text:
        raise RuntimeError(f"the timer stopped (exit {run.returncode}), see {log}")
    problems = [line for line in text.splitlines() if re.match(r"\s*(Error|Warning|\[ERROR|\[WARNING)", line)]
    if problems:
        raise RuntimeError(f"the timer reports {problems[0].strip()}, see {log}")
    slacks = {}
    for line in text.splitlines():
        match = re.match(r"^(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)", line)
        if match:
            endpoint = match.group(1)
            slack = float(match.group(4)) * scale
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks, timed, silent, latency, log


def check(args):
    report = Report()
    views = args.dir
    limits = tomllib.load(open(args.limits, "rb"))

    # Netlists
    ports, groups, cells = netlist_ports(os.path.join(views, "minv.v"))
    physical_ports, _, physical_cells = netlist_ports(os.path.join(views, "minv_physical.v"))
    logical_fill = sum(count for cell, count in cells.items() if PHYSICAL_CELLS.match(cell))
    physical_fill = sum(count for cell, count in physical_cells.items() if PHYSICAL_CELLS.match(cell))
    report.result(bool(ports) and logical_fill == 0, "netlist",
                  f"minv.v has {len(ports)} port bits and {sum(cells.values())} instances, {logical_fill} of them fill, tap or decap cells")
    supplies = {name: physical_ports.get(name) for name in SUPPLIES}
    extra = set(physical_ports) - set(ports) - set(SUPPLIES)
    missing = set(ports) - set(physical_ports)
    report.result(physical_fill > 0 and all(supplies.values()) and not extra and not missing, "physical netlist",
                  f"minv_physical.v has {physical_fill} fill, tap and decap cells, supply ports "
                  f"{', '.join(f'{name} {direction}' for name, direction in supplies.items())}"
                  + (f", ports not in minv.v: {sorted(extra)[:3]}" if extra else "")
                  + (f", missing ports: {sorted(missing)[:3]}" if missing else ""))

    # LEF abstract against the netlist
    lef_path = args.lef or os.path.join(views, "minv.lef")
    size, lef_pins, obstructions = lef_macro(lef_path)
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    names_missing = sorted(set(ports) - set(signal_pins))
    names_extra = sorted(set(signal_pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signal_pins) if signal_pins[name]["direction"] != ports[name].upper())
    detail = f"{len(signal_pins)} signal pins against {len(ports)} ports"
    if names_missing:
        detail += f", {len(names_missing)} ports without a pin ({', '.join(names_missing[:3])})"
    if names_extra:
        detail += f", {len(names_extra)} pins without a port ({', '.join(names_extra[:3])})"
    if wrong:
        detail += f", {len(wrong)} pins of the wrong direction ({', '.join(wrong[:3])})"
    report.result(not (names_missing or names_extra or wrong), "lef pins", detail)
    shapeless = sorted(name for name, pin in signal_pins.items() if not pin["layers"])
    report.result(not shapeless, "lef pin shapes",
                  f"every signal pin has a shape, on {', '.join(sorted({layer for pin in signal_pins.values() for layer in pin['layers']}))}"
                  if not shapeless else f"{len(shapeless)} pins without a shape ({', '.join(shapeless[:3])})")
    supply_faults = []
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use:
            supply_faults.append(f"{name} is no {use.lower()} pin")
            continue
        for layer in STRAP_LAYERS:
            if not pin["layers"].get(layer):
                supply_faults.append(f"{name} has no strap on {layer}")
    straps = ", ".join(f"{name} " + " ".join(f"{len(lef_pins[name]['layers'].get(layer, []))} on {layer}" for layer in STRAP_LAYERS)
                       for name in SUPPLIES if name in lef_pins)
    report.result(not supply_faults, "lef supply pins", "; ".join(supply_faults) or f"straps as pins, {straps}")
    unblocked = [layer for layer in BLOCKED_LAYERS if layer not in obstructions]
    blocked_straps = [layer for layer in STRAP_LAYERS if layer in obstructions]
    report.result(not unblocked and not blocked_straps, "lef obstructions",
                  f"obstructions on {', '.join(layer for layer in BLOCKED_LAYERS if layer in obstructions)}"
                  + (f", none on {', '.join(unblocked)}" if unblocked else "")
                  + (f", strap layers {', '.join(blocked_straps)} blocked" if blocked_straps else ""))
    read = read_lef_back(lef_path, args.platform, os.path.join(args.work or views, "readback"))
    report.result(read is not None and read[0] == len(lef_pins), "lef read",
                  f"OpenROAD reads {read[0]} pins of {len(lef_pins)}, {read[1]}" if read else "OpenROAD did not read the abstract")
    def_path = args.def_file or os.path.join(views, "minv.def")
    units = def_units(def_path)
    width, height = die = tuple(value / units for value in die_size(def_path))
    same = size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3
    report.result(same, "lef size", f"{size[0]:.3f} x {size[1]:.3f} um against the die of {width:.3f} x {height:.3f} um"
                  if size else "no SIZE line")

    # Layout
    gds_path = os.path.join(views, "minv.gds")
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    detail = f"top cells {', '.join(tops)}" + (f", {box.width():.3f} x {box.height():.3f} um" if box else "")
    fits = box is not None and abs(box.width() - die[0]) < 1e-3 and abs(box.height() - die[1]) < 1e-3
    report.result(tops == [TOP] and fits, "gds", detail)

    # Read the database and the DEF
    # Their counts are held to minv_physical.v, because minv.v leaves out the
    # fill, tap and decap cells and the supply nets that the layout holds.
    layouts = {}
    for label, path in (("database", args.odb or os.path.join(views, "minv.odb")), ("DEF", def_path)):
        layout, detail = read_layout(path, args.layout_session, os.path.join(args.work or views, "readback"))
        kind = "odb" if label == "database" else "def"
        if layout:
            layouts[label] = layout
            detail = (f"{os.path.basename(path)} read, top {layout['top']}, die {layout['die'][0]:.3f} x {layout['die'][1]:.3f} um, "
                      f"{layout['instances']} instances, {layout['nets']} nets, {len(layout['pins'])} pins")
        else:
            detail = f"the layout tool did not read {path} ({detail})"
        report.result(layout is not None, f"{kind} read", detail)

    # Compare them with the physical netlist and the abstract
    reference = {"top": TOP, "instances": sum(physical_cells.values()),
                 "nets": netlist_nets(os.path.join(views, "minv_physical.v"), physical_ports)}
    for key in ("top", "instances", "nets"):
        values = [f"minv_physical.v {reference[key]}"]
        for label in ("database", "DEF"):
            value = layouts[label][key] if label in layouts else None
            if value is None:
                values.append(f"{label} not read")
            elif value == reference[key]:
                values.append(f"{label} {value}")
            elif key == "top":
                values.append(f"{label} {value} (differs)")
            else:
                change = value - reference[key]
                values.append(f"{label} {value} ({abs(change)} {'more' if change > 0 else 'fewer'})")
        same = len(layouts) == 2 and all(layouts[label][key] == reference[key] for label in layouts)
        report.result(same, f"layout {key}", ", ".join(values))
    dies = [f"{label} {layouts[label]['die'][0]:.3f} x {layouts[label]['die'][1]:.3f} um" if label in layouts else f"{label} not read"
            for label in ("database", "DEF")]
    same = len(layouts) == 2 and all(abs(layout["die"][axis] - die[axis]) < 1e-3 for layout in layouts.values() for axis in (0, 1))
    report.result(same, "layout die", f"{', '.join(dies)} against the DEF's DIEAREA of {die[0]:.3f} x {die[1]:.3f} um")
    lef_directions = {name: (pin["direction"], pin["use"]) for name, pin in lef_pins.items()}
    faults = []
    for label, layout in layouts.items():
        missing = sorted(set(lef_directions) - set(layout["pins"]))
        extra = sorted(set(layout["pins"]) - set(lef_directions))
        wrong = sorted(name for name in set(lef_directions) & set(layout["pins"]) if layout["pins"][name] != lef_directions[name])
        for count, text, names in ((len(missing), "LEF pins missing", missing), (len(extra), "pins not in the LEF", extra),
                                   (len(wrong), "pins of another direction or use", wrong)):
            if count:
                faults.append(f"{label} has {count} {text} ({', '.join(names[:3])})")
    faults += [f"{label} not read" for label in ("database", "DEF") if label not in layouts]
    report.result(not faults, "layout pins", "; ".join(faults) or
                  f"the database and the DEF have the {len(lef_directions)} pins of the LEF, with the same directions and use")

    # Liberty models, their pins and their timing against the budgets
    for corner in args.corners:
        path = args.liberty_pattern.format(dir=views, corner=corner) if args.liberty_pattern else os.path.join(views, f"minv_{corner}.lib")
        library = parse_liberty(path)
        TEMPLATES.clear()
        TEMPLATES.update({group.name(): group for group in library.groups if group.kind.endswith("template")})
        _, pins = liberty_pins(library, path)
        lib_missing = sorted(set(ports) - set(pins))
        lib_extra = sorted(set(pins) - set(ports))
        lib_wrong = sorted(name for name in set(ports) & set(pins) if pins[name][0] != ports[name])
        detail = f"{len(pins)} pins against {len(ports)} ports"
        if lib_missing:
            detail += f", missing {', '.join(lib_missing[:3])}"
        if lib_extra:
            detail += f", not ports {', '.join(lib_extra[:3])}"
        if lib_wrong:
            detail += f", wrong direction {', '.join(lib_wrong[:3])}"
        report.result(not (lib_missing or lib_extra or lib_wrong), f"liberty pins {corner}", detail)

        slacks, timed, silent, latency, log = time_model(path, corner, groups, pins, library, limits, args.platform,
                                                 os.path.join(args.work or views, "readback"))
        failing = sorted((slack, endpoint) for endpoint, slack in slacks.items() if slack < 0)
        spans = ", ".join(f"{name} {early:.3f} to {late:.3f} ns" for name, (early, late) in latency.items())
        if not slacks:
            report.result(False, f"liberty budgets {corner}", f"the timer reports no endpoint, see {log}")
            continue
        least = min(slacks.values())
        untimed = sorted(port for endpoint, port in timed.items() if endpoint not in slacks)
        detail = (f"{len(slacks)} endpoints of {len(timed)} ports with a budget, worst setup slack {least:+.3f} ns"
                  f" (clock tree {spans})")
        if untimed:
            detail += f", {len(untimed)} ports not timed ({', '.join(untimed[:3])})"
        if failing:
            detail += f", {len(failing)} miss, worst at {failing[0][1]}"
        report.result(not failing and not untimed, f"liberty budgets {corner}", detail)
        report.note(f"{corner}: {len(silent)} ports have no arc to a functional clock in the model ({', '.join(silent)})")

    # Parasitics and constraints
    for corner in args.corners:
        path = os.path.join(views, f"minv_{corner}.spef")
        notes = path + ".txt"
        with open(path) as source:
            head = source.read(2000)
        design = re.search(r'^\*DESIGN\s+"?(\w+)"?', head, re.M)
        ok = design is not None and design.group(1) == TOP and os.path.exists(notes)
        report.result(ok, f"spef {corner}", open(notes).read().strip() if os.path.exists(notes) else "no note of the rules")
    for mode in ("func", "shift"):
        path = os.path.join(views, f"minv_{mode}.sdc")
        text = open(path).read()
        generated = text.startswith("# Generated by")
        periods = {match.group(1): float(match.group(2)) for match in re.finditer(
            r"create_clock -name (\w+) -period ([\d.]+)", text)}
        delays = len(re.findall(r"^set_(input|output)_delay ", text, re.M))
        commands = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
        unresolved = re.search(r"\{\*\}|^source |(?<![\w\]])\$[A-Za-z_]", commands, re.M) is not None
        report.result(generated and periods.keys() >= {"clk", "hclk"} and delays > 0 and not unresolved, f"sdc {mode}",
                      f"clocks {', '.join(f'{name} {period:g}' for name, period in sorted(periods.items()))}, {delays} port delays"
                      + ("" if generated else ", no generated header") + (", unresolved variables" if unresolved else ""))

    # Checksums of every file the folder hands off
    checksum_path = args.checksums or os.path.join(views, "minv.sha256")
    listed = {}
    for line in open(checksum_path):
        match = re.match(r"^([0-9a-f]{64}) [ *](\S+)$", line.rstrip("\n"))
        if not match:
            raise ValueError(f"{checksum_path}: unparsed line {line.strip()!r}")
        listed[match.group(2)] = match.group(1)
    expected = handoff_files(args.corners)
    unlisted = sorted(set(expected) - set(listed))
    foreign = sorted(set(listed) - set(expected))
    differ = sorted(name for name in set(expected) & set(listed) if sha256(os.path.join(views, name)) != listed[name])
    detail = f"{len(expected) - len(unlisted) - len(differ)} of {len(expected)} files match {os.path.basename(checksum_path)}"
    if differ:
        detail += f", {len(differ)} differ ({', '.join(differ[:3])})"
    if unlisted:
        detail += f", {len(unlisted)} not listed ({', '.join(unlisted[:3])})"
    if foreign:
        detail += f", {len(foreign)} listed that the folder does not hand off ({', '.join(foreign[:3])})"
    report.result(not (differ or unlisted or foreign), "checksums", detail)

    with open(args.out, "w") if args.out else open(os.devnull, "w") as out:
        out.write("# Generated by scripts/check_views.py: read-back of the hand-off views in " + views + "\n")
        out.write("\n".join(report.lines) + "\n")
        out.write(("FAIL" if report.failed else "PASS") + " readback\n")
    print(f"{'FAIL' if report.failed else 'PASS'} readback", flush=True)
    return 1 if report.failed else 0


def make_bad(args):
    """Write bad copies of the abstract, limits, DEF, database and checksums, each with one fault."""
    os.makedirs(args.out_dir, exist_ok=True)
    source = os.path.join(args.dir, "minv.lef")
    text = open(source).read()
    renamed = re.sub(r"^(  (?:PIN|END) )issue_valid$", r"\1issue_valid_bad", text, count=2, flags=re.M)
    if renamed == text:
        print("handoff_bad: no pin issue_valid to rename", flush=True)
        return 1
    with open(os.path.join(args.out_dir, "minv.lef"), "w") as out:
        out.write(renamed)
    limits = open(args.limits).read()
    tightened = re.sub(r'(name = "issue_\*"\s*\nmodes = \["func"\]\s*\ninput_ns = \[0\.0, )0\.69\]', r"\g<1>1.2]", limits)
    if tightened == limits:
        print("handoff_bad: no input budget of issue_* to tighten", flush=True)
        return 1
    with open(os.path.join(args.out_dir, "limits.toml"), "w") as out:
        out.write("# Generated by scripts/check_views.py bad: input budget of issue_* raised to 1.2 ns\n" + tightened)
    print(f"handoff_bad: pin issue_valid renamed in {args.out_dir}/minv.lef, issue_* input budget raised to 1.2 ns in {args.out_dir}/limits.toml", flush=True)

    # Drop the first filler from the DEF, its count lowered to match
    removed = None
    with open(os.path.join(args.dir, "minv.def")) as source, open(os.path.join(args.out_dir, "minv.def"), "w") as out:
        for line in source:
            count = re.match(r"^COMPONENTS (\d+) ;$", line)
            if count:
                line = f"COMPONENTS {int(count.group(1)) - 1} ;\n"
            elif removed is None and re.match(r"^\s+- (FILLER\w*) FILLER", line):
                removed = line.split()[1]
                continue
            out.write(line)
    if removed is None:
        print("handoff_bad: no filler in the DEF to remove", flush=True)
        return 1
    print(f"handoff_bad: component {removed} removed from {args.out_dir}/minv.def", flush=True)

    # Cut the database in half
    with open(os.path.join(args.dir, "minv.odb"), "rb") as source:
        size = os.fstat(source.fileno()).st_size
        with open(os.path.join(args.out_dir, "minv.odb"), "wb") as out:
            out.write(source.read(size // 2))
    print(f"handoff_bad: {args.out_dir}/minv.odb cut to {size // 2} of {size} bytes", flush=True)

    # Change one digit of the abstract's checksum
    text = open(os.path.join(args.dir, "minv.sha256")).read()
    changed = re.sub(r"^([0-9a-f])(?=[0-9a-f]{63}  minv\.lef$)", lambda match: "0" if match.group(1) != "0" else "1", text, flags=re.M)
    if changed == text:
        print("handoff_bad: no checksum of minv.lef to change", flush=True)
        return 1
    with open(os.path.join(args.out_dir, "minv.sha256"), "w") as out:
        out.write(changed)
    print(f"handoff_bad: checksum of minv.lef changed in {args.out_dir}/minv.sha256", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="read each view back")
    check_parser.add_argument("--dir", required=True, help="folder of one revision's views")
    check_parser.add_argument("--limits", default="signoff/minv.limits.toml")
    check_parser.add_argument("--def", dest="def_file", help="DEF to read in place of the folder's")
    check_parser.add_argument("--odb", help="database to read in place of the folder's")
    check_parser.add_argument("--checksums", help="checksum file in place of the folder's")
    check_parser.add_argument("--layout-session", required=True,
                              help="command that runs the read-back script in the layout tool, given HANDOFF_READ_FILE")
    check_parser.add_argument("--lef", help="abstract to read in place of the folder's")
    check_parser.add_argument("--liberty-pattern", help="Liberty path with {dir} and {corner}, in place of the folder's")
    check_parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    check_parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    check_parser.add_argument("--work", help="folder for the timer's files; default the views' folder")
    check_parser.add_argument("--out", help="report file")
    bad_parser = commands.add_parser("bad", help="write bad inputs for the read-back")
    bad_parser.add_argument("--dir", required=True)
    bad_parser.add_argument("--limits", default="signoff/minv.limits.toml")
    bad_parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else make_bad(args)
    except (OSError, ValueError, RuntimeError, KeyError, IndexError, ImportError, subprocess.TimeoutExpired) as error:
        print(f"FAIL readback: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
