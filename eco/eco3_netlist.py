#!/usr/bin/env python3
# ECO 3 rewiring of the ECO 2 netlist

import argparse
import re

from eco2_netlist import Netlist, read_chains, replace_pins, rewrite, shift_exit, expect, OUTPUT_PINS
from eco_spares import free_spares

ENABLE_FLOP = "regs.ill_conditioned_enable$_SDFFE_PP0P_"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
RESET_CELL = "core_reset.bypass"

# Spare kinds that the patch may take, with their input pins in order
CELLS = {
    "NAND2": ("NAND2x1_ASAP7_75t_R", ("A", "B")),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ("A", "B")),
    "AOI21": ("AOI21x1_ASAP7_75t_R", ("A1", "A2", "B")),
    "OAI21": ("OAI21x1_ASAP7_75t_R", ("A1", "A2", "B")),
}


def stop(message):
    raise SystemExit(f"eco3 netlist: {message}")


# Pins of existing cells that change nets, spares and all
class Rewiring:
    def __init__(self, netlist, pool):
        self.netlist = netlist
        self.pool = pool
        self.pins = {}
        self.nets = []
        self.gates = []

    def net(self, label):
        name = f"eco3_{label}"
        expect(name not in self.nets and not re.search(r"\(" + re.escape(name) + r"\)", self.netlist.text),
               f"net {name} exists already")
        self.nets.append(name)
        return name

    def connect(self, instance, pin, net):
        expect(instance in self.netlist.instances, f"instance {instance} not found")
        expect((instance, pin) not in self.pins, f"pin {instance}/{pin} rewired twice")
        self.pins[(instance, pin)] = net

    # Take the next spare of a kind for a gate, every input given
    def gate(self, kind, label, *inputs):
        cell, pins = CELLS[kind]
        expect(self.pool.get(cell), f"no spare {cell} left")
        spare = self.pool[cell].pop(0)
        output = self.net(label)
        for pin, net in zip(pins, inputs, strict=True):
            self.connect(spare, pin, net)
        self.connect(spare, "Y", output)
        self.gates.append((spare, cell, label))
        return output

    def inverter(self, label, net):
        return self.gate("NAND2", label, net, net)

    def pin(self, instance, pin):
        return self.netlist.pin(self.netlist.instance_named(instance), pin)

    def register_pin(self, register, pin):
        return self.netlist.pin(self.netlist.register(register), pin)


# The spare flop that the register map names, on the clock leaf of ECO 2's flops
def spare_flop(netlist, pool, places, register_map):
    enable = netlist.register(ENABLE_FLOP.split("$")[0])
    clock = netlist.pin(enable, "CLK")
    flops = pool.get(SCAN_FLOP, [])
    x, y = places[enable.lstrip("\\").rstrip()]
    for name in flops:
        distance = (abs(places[name][0] - x) + abs(places[name][1] - y)) / 1000
        print(f"eco3 netlist: spare flop {name} on clock net {netlist.pin(name, 'CLK')}, {distance:.2f} um from ECO 2's enable")
    mapped = [name for name, register in register_map if register == "regs.saturated_enable"]
    expect(len(mapped) == 1, "the register map names no single flop for regs.saturated_enable")
    chosen = mapped[0]
    expect(chosen in flops, f"{chosen} is not a free spare flop")
    expect(netlist.pin(chosen, "CLK") == clock, f"{chosen} is not on clock net {clock} of ECO 2's flops")
    print(f"eco3 netlist: {chosen} taken, as the register map names it, on {clock}")
    return chosen, clock


def read_register_map(path):
    with open(path) as source:
        return [tuple(line.split()) for line in source if line.strip() and not line.startswith("#")]


# Component places of a DEF, in database units
def read_places(path):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as source:
        for line in source:
            match = component.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    expect(places, f"no placed component in {path}")
    return places


# The logic of the metal revision
def build_patch(patch, flop):
    netlist = patch.netlist
    rst = patch.pin(RESET_CELL, "Y")
    write_enable = patch.pin("eco2_write_irq_enable_gate", "Y")
    hold_enable = patch.pin("eco2_enable_next_gate", "B1")
    perform = patch.pin("eco2_perform_gate", "Y")
    select_enable = patch.pin("eco2_select_irq_enable_gate", "Y")
    data2_n = patch.register_pin("ahb_bridge.request_data[2]", "QN")
    saturated_n = patch.register_pin("regs.status[4]", "QN")

    # Check the polarity of the nets taken from ECO 2's gates
    hold_driver = netlist.driver.get(hold_enable)
    expect(hold_driver and re.match(r"INV", netlist.cell(hold_driver[0])) and
           netlist.pin(hold_driver[0], "A") == write_enable, f"{hold_enable} is not the inverted IRQ_ENABLE write")

    # Load SATURATED_EN from bit 2 of an IRQ_ENABLE write, cleared by the core reset
    enable_n = patch.net("saturated_enable_n")
    load = patch.gate("NOR2", "load_saturated_enable", hold_enable, data2_n)
    keep = patch.gate("NOR2", "keep_saturated_enable", write_enable, enable_n)
    enable_d_n = patch.gate("OAI21", "saturated_enable_d_n", load, keep, rst)
    enable_d = patch.inverter("saturated_enable_d", enable_d_n)

    # OR the enabled SATURATED flag into the interrupt level
    irq_d = patch.register_pin("regs.irq_level", "D")
    raised = patch.gate("NOR2", "saturated_raised", saturated_n, enable_n)
    level_n = patch.gate("AOI21", "irq_level_d_n", raised, rst, irq_d)
    patch.connect(netlist.register("regs.irq_level"), "D", patch.inverter("irq_level_d", level_n))

    # Read SATURATED_EN at bit 2 of IRQ_ENABLE, where the base reads 0
    response2_d = patch.register_pin("regs.response_data[2]", "D")
    read_n = patch.gate("NAND2", "read_irq_enable_n", perform, select_enable)
    read = patch.gate("NOR2", "read_saturated_enable", read_n, enable_n)
    response2_n = patch.gate("NOR2", "response2_d_n", response2_d, read)
    patch.connect(netlist.register("regs.response_data[2]"), "D", patch.inverter("response2_d", response2_n))

    # Give revision 0x03 by taking bit 8 past ECO 2's clearing gate, which then drives nothing
    clear_gate = netlist.driver[patch.register_pin("regs.response_data[8]", "D")][0]
    expect(netlist.cell(clear_gate).startswith("AND2"), f"bit 8 of the response comes from {clear_gate}, not ECO 2's AND2")
    patch.connect(netlist.register("regs.response_data[8]"), "D", netlist.pin(clear_gate, "A"))
    patch.connect(clear_gate, "Y", None)

    # Put the spare flop into chain 13 after ECO 2's enable, on the leaf and scan enable of that flop
    enable = netlist.register(ENABLE_FLOP.split("$")[0])
    patch.connect(flop, "D", enable_d)
    patch.connect(flop, "SE", netlist.pin(enable, "SE"))
    patch.connect(flop, "SI", netlist.pin(enable, "QN"))
    patch.connect(flop, "QN", enable_n)


def write_netlist(patch, path, source):
    changes = {}
    for (instance, pin), net in patch.pins.items():
        changes.setdefault(instance, {})[pin] = net
    text = patch.netlist.text
    blocks = []
    for instance, pins in changes.items():
        span = patch.netlist.instances[instance]["span"]
        block = text[span[0]:span[1]]
        present = {pin: net for pin, net in pins.items() if re.search(r"\." + pin + r"\(", block)}
        block = replace_pins(text, span, {pin: net or "" for pin, net in present.items()}, instance)
        added = [f".{pin}({net})" for pin, net in pins.items() if pin not in present and net]
        if added:
            block = re.sub(r"\);(\s*)$", lambda match: ",\n    " + ",\n    ".join(added) + ");" + match.group(1), block)
        blocks.append((span, block))
    text = rewrite(text, blocks)
    body = text.index(");", text.index("module minv")) + 2
    declarations = "".join(f" wire {net};\n" for net in patch.nets)
    with open(path, "w") as output:
        output.write(f"// Generated by eco/eco3_netlist.py from {source}\n")
        output.write(text[:body] + "\n" + declarations + text[body:])


def write_chains(header, chains, flop, path, source):
    names = [name for chain in chains for name in chain["cells"]]
    expect(flop not in names, f"{flop} is in a chain already")
    holders = [chain for chain in chains if ENABLE_FLOP in chain["cells"]]
    expect(len(holders) == 1, f"{ENABLE_FLOP} lies in {len(holders)} chains")
    chain = holders[0]
    position = chain["cells"].index(ENABLE_FLOP)
    chain["cells"].insert(position + 1, flop)
    chain["words"][5] = str(len(chain["cells"]))
    with open(path, "w") as output:
        output.write(f"# Generated by eco/eco3_netlist.py from {source}\n")
        for line in header:
            output.write(line + "\n")
        for each in chains:
            output.write(" ".join(each["words"]) + "\n")
            for name in each["cells"]:
                output.write(name + "\n")
    return chain, position


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout of the netlist, for the places of spares")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--wiring", required=True, help="pins to rewire in the layout: instance pin net, '-' to disconnect")
    parser.add_argument("--record", required=True)
    parser.add_argument("--register-map", required=True, help="spare flops and the RTL registers that they hold")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    print(f"eco3 netlist: {len(netlist.instances)} instances, {len(netlist.registers)} registers in {args.netlist}")
    expect("regs.saturated_enable" not in netlist.registers, "a SATURATED_EN register exists already")

    # Spares left near minv_regs; the buffers stay for repair
    pool = free_spares(netlist, "regs", OUTPUT_PINS)
    for cell, names in sorted(pool.items()):
        print(f"eco3 netlist: {len(names)} free {cell}: {' '.join(names)}")
    places = read_places(args.def_path)
    flop, clock = spare_flop(netlist, pool, places, read_register_map(args.register_map))

    # Find the shift path out of ECO 2's enable, then build the logic and put the flop on that path
    header, chains = read_chains(args.chains)
    holders = [chain for chain in chains if ENABLE_FLOP in chain["cells"]]
    expect(len(holders) == 1, f"{ENABLE_FLOP} lies in {len(holders)} chains")
    previous, exit_load = shift_exit(netlist, holders[0], holders[0]["cells"].index(ENABLE_FLOP))
    print(f"eco3 netlist: the shift path leaves {previous.strip()} into {exit_load[0].strip()}/{exit_load[1]}")
    patch = Rewiring(netlist, pool)
    build_patch(patch, flop)
    patch.connect(exit_load[0], exit_load[1], patch.pins[(flop, "QN")])
    chain, position = write_chains(header, chains, flop, args.chains_out, args.chains)
    print(f"eco3 netlist: chain {chain['words'][1]} now {chain['words'][5]} cells, {flop} after {ENABLE_FLOP}")

    # Write the netlist, the pins for the layout and the record
    write_netlist(patch, args.out, args.netlist)
    with open(args.wiring, "w") as wiring:
        wiring.write(f"# Generated by eco/eco3_netlist.py from {args.netlist}: instance pin net, '-' leaves the pin open\n")
        for (instance, pin), net in patch.pins.items():
            wiring.write(f"{instance.lstrip(chr(92)).rstrip()} {pin} {net or '-'}\n")
    with open(args.record, "w") as record:
        record.write("# Generated by eco/eco3_netlist.py\n")
        record.write(f"flop\t{flop}\t{SCAN_FLOP}\tclock {clock}, chain {chain['words'][1]} after {ENABLE_FLOP}\n")
        for spare, cell, label in patch.gates:
            record.write(f"spare\t{spare}\t{cell}\teco3_{label}\n")
        for (instance, pin), net in patch.pins.items():
            record.write(f"pin\t{instance.lstrip(chr(92)).rstrip()}\t{pin}={net or '-'}\n")
    print(f"eco3 netlist: {len(patch.gates)} spare gates and 1 spare flop used, {len(patch.pins)} pins rewired, "
          f"{len(patch.nets)} new nets, no cell added; written to {args.out}")
    for cell, names in sorted(pool.items()):
        print(f"eco3 netlist: {len(names)} {cell} spares left")


if __name__ == "__main__":
    main()
