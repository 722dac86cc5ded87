#!/usr/bin/env python3
# ECO 2 gate patch of the routed netlist

import argparse
import re
import sys

from eco_spares import assign_spares, free_spares, rewire_spare, write_spare_wiring

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
STATUS_BITS = range(1, 5)
RESET_CELL = "core_reset.bypass"

# Registers of the RTL that the patch adds, under the names that synthesis gives them
STATUS_FLOP = "regs.ill_conditioned_status$_SDFF_PP0_"
ENABLE_FLOP = "regs.ill_conditioned_enable$_SDFFE_PP0P_"

# Scan flop of the netlist, and the cell of each gate kind with its input pins in order
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
CELLS = {
    "INV": ("INVx1_ASAP7_75t_R", ("A",)),
    "AND2": ("AND2x2_ASAP7_75t_R", ("A", "B")),
    "AND3": ("AND3x1_ASAP7_75t_R", ("A", "B", "C")),
    "AND4": ("AND4x1_ASAP7_75t_R", ("A", "B", "C", "D")),
    "OR2": ("OR2x2_ASAP7_75t_R", ("A", "B")),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ("A", "B")),
    "AO21": ("AO21x1_ASAP7_75t_R", ("A1", "A2", "B")),
    "AO22": ("AO22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2")),
}

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def stop(message):
    sys.exit(f"eco2 netlist: {message}")


def expect(condition, message):
    if not condition:
        stop(message)


# Replace pins in one statement of a netlist text, each exactly once
def replace_pins(text, span, pins, name):
    start, end = span
    block = text[start:end]
    for pin, net in pins.items():
        block, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda match: f".{pin}({net})", block)
        expect(count == 1, f"pin {pin} of {name} not found once")
    return block


# Put the new text of each changed statement in place
def rewrite(text, changes):
    pieces = []
    position = 0
    for span, block in sorted(changes):
        pieces.append(text[position:span[0]])
        pieces.append(block)
        position = span[1]
    pieces.append(text[position:])
    return "".join(pieces)


# Put declarations after the module header and statements before endmodule
def insert(text, declarations, statements):
    end = text.rindex("endmodule")
    module_body = text.index(");", text.index("module minv")) + 2
    return text[:module_body] + "\n" + declarations + text[module_body:end] + statements + text[end:]


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.driver = {}
        self.registers = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = dict(CONNECTION.findall(body))
            self.instances[name] = {"cell": cell, "pins": pins, "span": match.span()}
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
            if re.match(r"S?DFF|SDF", cell):
                register = name.lstrip("\\").split("$", 1)[0]
                expect(register not in self.registers, f"register {register} appears twice")
                self.registers[register] = name

    def cell(self, name):
        return self.instances[name]["cell"]

    def pin(self, name, pin):
        pins = self.instances[name]["pins"]
        expect(pin in pins, f"{name} has no pin {pin}")
        return pins[pin]

    def register(self, name):
        expect(name in self.registers, f"register {name} not found")
        return self.registers[name]

    def instance_named(self, name):
        for candidate in (name, "\\" + name):
            if candidate in self.instances:
                return candidate
        stop(f"instance {name} not found")

    # Follow a net back through buffers to the net that carries its value
    def source(self, net):
        while net in self.driver:
            name = self.driver[net][0]
            if not re.match(r"(BUF|HB)", self.cell(name)):
                break
            net = self.pin(name, "A")
        return net


# The ungated clock leaf of the STATUS flops, the one that most of them share
def status_clock(netlist):
    flops = [netlist.register(f"regs.status[{bit}]") for bit in STATUS_BITS]
    flops.append(netlist.register("regs.tile_done_status"))
    counts = {}
    for flop in flops:
        net = netlist.pin(flop, "CLK")
        counts[net] = counts.get(net, 0) + 1
    for net, count in sorted(counts.items()):
        print(f"eco2 netlist: clock net {net} clocks {count} of the {len(flops)} STATUS and TILE_DONE flops")
    clock = max(sorted(counts), key=lambda net: counts[net])

    # Check that the leaf reaches the clk port through buffers and inverters alone
    net = clock
    while net != "clk":
        expect(net in netlist.driver, f"clock net {net} has no driver and is not clk")
        name = netlist.driver[net][0]
        expect(re.match(r"(BUF|HB|INV|CKINV)", netlist.cell(name)),
               f"clock net {clock} passes through {netlist.cell(name)} {name}, so it is not an ungated leaf")
        net = netlist.pin(name, "A")
    return clock


# Chains as written by the stitch
def read_chains(path):
    header, chains = [], []
    with open(path) as source:
        for line in source:
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
            elif line.startswith("chain "):
                chains.append({"words": line.split(), "cells": []})
            elif line.strip():
                chains[-1]["cells"].append(line.strip())
    for chain in chains:
        expect(int(chain["words"][5]) == len(chain["cells"]),
               f"chain {chain['words'][1]} lists {len(chain['cells'])} cells, not {chain['words'][5]}")
    return header, chains


# The chain that holds every STATUS flop, and the position of the last of them in shift order
def status_chain(netlist, chains):
    names = {netlist.register(f"regs.status[{bit}]").lstrip("\\") for bit in STATUS_BITS}
    holders = [chain for chain in chains if names & set(chain["cells"])]
    expect(len(holders) == 1, f"the STATUS flops lie in {len(holders)} chains, not in one")
    chain = holders[0]
    expect(names <= set(chain["cells"]), f"chain {chain['words'][1]} holds only some STATUS flops")
    return chain, max(chain["cells"].index(name) for name in names)


# The load on a chain cell's QN net through which the shift path leaves it
def shift_exit(netlist, chain, position):
    cells = chain["cells"]
    previous = netlist.instance_named(cells[position])
    previous_net = netlist.pin(previous, "QN")
    if position + 1 < len(cells):
        load = (netlist.instance_named(cells[position + 1]), "SI")
    else:
        gate = netlist.instance_named(f"scan_out_gate_{chain['words'][1]}")
        enable = netlist.source(netlist.pin(previous, "SE"))
        pins = [pin for pin in ("A", "B") if netlist.source(netlist.pin(gate, pin)) != enable]
        expect(len(pins) == 1, f"no single data input on {gate}")
        load = (gate, pins[0])
    while netlist.pin(*load) != previous_net:
        net = netlist.pin(*load)
        expect(net in netlist.driver, f"the shift path into {load[0]} has no driver")
        name = netlist.driver[net][0]
        expect(re.match(r"(BUF|HB|INV|CKINV)", netlist.cell(name)),
               f"the shift path from {previous} to {load[0]} passes through {netlist.cell(name)} {name}")
        load = (name, "A")
    return previous, load


# New cells, the rewired pins and the end of the chain so far
class CellPatch:
    def __init__(self, netlist, chain, position):
        self.netlist = netlist
        self.cells = []
        self.nets = []
        self.rewired = []
        self.clock = status_clock(netlist)
        self.previous, self.exit_load = shift_exit(netlist, chain, position)
        self.chain_tail = netlist.pin(self.previous, "QN")

    def net(self, label):
        name = f"eco2_{label}"
        expect(name not in self.nets, f"net {name} made twice")
        self.nets.append(name)
        return name

    def gate(self, kind, label, *inputs):
        return self.drive(kind, self.net(label), *inputs)

    # Instances take the name of their output net with a suffix, as Verilog readers keep one namespace
    def drive(self, kind, output, *inputs):
        cell, pins = CELLS[kind]
        connections = dict(zip(pins, inputs))
        connections["Y"] = output
        self.cells.append((cell, f"{output}_gate", connections))
        return output

    def inverted(self, register):
        return self.netlist.pin(self.netlist.register(register), "QN")

    def true(self, register, label):
        return self.gate("INV", label, self.inverted(register))

    def reset(self):
        return self.netlist.pin(self.netlist.instance_named(RESET_CELL), "Y")

    def d_input(self, register):
        return self.netlist.pin(self.netlist.register(register), "D")

    def rewire_d(self, register, net):
        self.rewired.append((self.netlist.register(register), "D", net))

    # A scan flop on the STATUS leaf, next in the chain
    def add_register(self, name, d, label):
        qn = self.net(f"{label}_n")
        pins = {"CLK": self.clock, "D": d, "SE": self.netlist.pin(self.previous, "SE"), "SI": self.chain_tail, "QN": qn}
        self.cells.append((SCAN_FLOP, "\\" + name + " ", pins))
        self.chain_tail = qn
        return self.gate("INV", label, qn)

    def finish(self):
        self.rewired.append((self.exit_load[0], self.exit_load[1], self.chain_tail))

    def write(self, path, source, spares):
        changes = {}
        for name, pin, net in self.rewired:
            changes.setdefault(name, {})[pin] = net
        text = self.netlist.text
        blocks = [(self.netlist.instances[name]["span"], replace_pins(text, self.netlist.instances[name]["span"], pins, name))
                  for name, pins in changes.items()]

        # Rewire each spare that stands in for a new gate
        for cell, name, pins in self.cells:
            if name in spares:
                blocks.append((self.netlist.instances[spares[name]]["span"],
                               rewire_spare(self.netlist, spares[name], cell, pins)))
        text = rewrite(text, blocks)
        declarations = "".join(f" wire {net};\n" for net in self.nets)
        statements = []
        for cell, name, pins in self.cells:
            if name in spares:
                continue
            connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
            statements.append(f" {cell} {name} ({connections});\n")
        with open(path, "w") as output:
            output.write(f"// Generated by eco/eco2_netlist.py from {source}\n")
            output.write(insert(text, declarations, "".join(statements)))


# The logic of the ECO revision, from the registers that feed it
def build_patch(patch):
    rst = patch.reset()

    # Decode the request as minv_regs does
    request = patch.true("regs.request_synchroniser.stage2", "request")
    perform = patch.gate("AND3", "perform", request, patch.inverted("regs.acknowledge"), patch.inverted("regs.reset_flag"))
    write = patch.true("ahb_bridge.request_write", "write")
    address_n = [patch.inverted(f"ahb_bridge.request_address[{bit}]") for bit in range(6)]
    address = [patch.true(f"ahb_bridge.request_address[{bit}]", f"address{bit}") for bit in range(3)]
    upper_zero = patch.gate("AND3", "address_upper_zero", address_n[3], address_n[4], address_n[5])
    select_status = patch.gate("AND4", "select_status", upper_zero, address_n[2], address_n[1], address[0])
    select_enable = patch.gate("AND4", "select_irq_enable", upper_zero, address_n[2], address[1], address[0])
    select_id = patch.gate("AND4", "select_id", upper_zero, address[2], address_n[1], address_n[0])
    write_status = patch.gate("AND3", "write_status", perform, write, select_status)
    write_enable = patch.gate("AND3", "write_irq_enable", perform, write, select_enable)
    hold_enable = patch.gate("INV", "hold_irq_enable", write_enable)
    data1 = patch.true("ahb_bridge.request_data[1]", "data1")
    data5 = patch.true("ahb_bridge.request_data[5]", "data5")
    keep = patch.gate("NAND2", "keep_status", write_status, data5)

    # Flag a diagonal entry at the reciprocal input with bits 15 to 10 clear
    small = []
    for entry in range(4):
        bits = [patch.inverted(f"factor_buffer.r_word[{16 * entry + bit}]") for bit in range(10, 16)]
        low = patch.gate("AND3", f"entry{entry}_low", *bits[:3])
        small.append(patch.gate("AND4", f"entry{entry}_small", low, *bits[3:]))
    index_n = [patch.inverted(f"sequencer.recip_index[{bit}]") for bit in range(2)]
    index = [patch.true(f"sequencer.recip_index[{bit}]", f"index{bit}") for bit in range(2)]
    valid = patch.true("sequencer.recip_valid", "valid")
    low_pair = patch.gate("AO22", "entries01", index[0], small[1], index_n[0], small[0])
    high_pair = patch.gate("AO22", "entries23", index[0], small[3], index_n[0], small[2])
    selected = patch.gate("AO22", "entry_small", index[1], high_pair, index_n[1], low_pair)
    ill_conditioned = patch.gate("AND2", "ill_conditioned", selected, valid)

    # Add the two flops, whose D inputs are made below, with the reset of minv_regs
    status_d = patch.net("status_d")
    enable_d = patch.net("enable_d")
    status = patch.add_register(STATUS_FLOP, status_d, "ill_conditioned_status")
    enable = patch.add_register(ENABLE_FLOP, enable_d, "ill_conditioned_enable")
    patch.finish()

    # Set wins over a write of one to clear
    status_next = patch.gate("AO21", "status_next", status, keep, ill_conditioned)
    patch.drive("AND2", status_d, status_next, rst)

    # Load the enable from bit 1 of an IRQ_ENABLE write
    enable_next = patch.gate("AO22", "enable_next", write_enable, data1, hold_enable, enable)
    patch.drive("AND2", enable_d, enable_next, rst)

    # OR the enabled flag into the interrupt level
    raised = patch.gate("AND3", "irq_raised", rst, status, enable)
    patch.rewire_d("regs.irq_level", patch.gate("OR2", "irq_level_d", patch.d_input("regs.irq_level"), raised))

    # Read the new bits and revision 0x02
    # Each read-data bit of the base is zero at the address that the patch
    # decodes, so an OR adds the new bit, and the AND clears bit 8 of the
    # revision. Outside a read the base input is the register's own value.
    read_status = patch.gate("AND3", "read_status", perform, select_status, status)
    read_enable = patch.gate("AND3", "read_irq_enable", perform, select_enable, enable)
    not_read_id = patch.gate("NAND2", "not_read_id", perform, select_id)
    read_id = patch.gate("INV", "read_id", not_read_id)
    for bit, kind, term in ((5, "OR2", read_status), (1, "OR2", read_enable), (8, "AND2", not_read_id), (9, "OR2", read_id)):
        register = f"regs.response_data[{bit}]"
        patch.rewire_d(register, patch.gate(kind, f"response{bit}_d", patch.d_input(register), term))


def write_chains(header, chains, chain, position, path, source):
    chain["cells"][position + 1:position + 1] = [STATUS_FLOP, ENABLE_FLOP]
    chain["words"][5] = str(len(chain["cells"]))
    with open(path, "w") as output:
        output.write(f"# Generated by eco/eco2_netlist.py from {source}\n")
        for line in header:
            output.write(line + "\n")
        for each in chains:
            output.write(" ".join(each["words"]) + "\n")
            for name in each["cells"]:
                output.write(name + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--record")
    parser.add_argument("--spare-wiring", help="pins of the spares that the patch uses, for the layout stage")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    print(f"eco2 netlist: {len(netlist.instances)} instances, {len(netlist.registers)} registers in {args.netlist}")
    for name in (STATUS_FLOP, ENABLE_FLOP):
        expect(name.split("$")[0] not in netlist.registers, f"{name} is already in the netlist")

    # Find the chain and the clock, then build the patch
    header, chains = read_chains(args.chains)
    chain, position = status_chain(netlist, chains)
    print(f"eco2 netlist: chain {chain['words'][1]} holds the STATUS flops, the last of them "
          f"{chain['cells'][position]} at position {position + 1} of {len(chain['cells'])}")
    patch = CellPatch(netlist, chain, position)
    print(f"eco2 netlist: core reset net {patch.reset()}, STATUS clock {patch.clock}")
    build_patch(patch)

    # Let the spare gates of minv_regs stand in for new gates of their kind
    # The new flops keep the names that synthesis gives the RTL registers, so
    # that the proofs pair them by name, and the spare flops stay unused.
    pool = free_spares(netlist, "regs", OUTPUT_PINS)
    spares = assign_spares([entry for entry in patch.cells if entry[0] != SCAN_FLOP], pool)
    print(f"eco2 netlist: {len(spares)} of {len(patch.cells)} new cells on spares, "
          f"{sum(len(names) for names in pool.values())} spares left")
    if args.spare_wiring:
        write_spare_wiring(args.spare_wiring, patch.cells, spares, args.netlist)

    # Write the netlist, the chains and the record
    patch.write(args.out, args.netlist, spares)
    write_chains(header, chains, chain, position, args.chains_out, args.chains)
    print(f"eco2 netlist: {len(patch.cells) - len(spares)} new cells, {len(spares)} spares used, "
          f"{len(patch.rewired)} pins rewired, written to {args.out}")
    print(f"eco2 netlist: chain {chain['words'][1]} now {chain['words'][5]} cells, written to {args.chains_out}")
    for name, pin, net in patch.rewired:
        print(f"eco2 netlist: {name.strip()}/{pin} now on {net}")
    if args.record:
        with open(args.record, "w") as record:
            record.write("# Generated by eco/eco2_netlist.py\n")
            for cell, name, pins in patch.cells:
                kind = f"spare\t{spares[name]}" if name in spares else f"added\t{name.strip()}"
                record.write(f"{kind}\t{cell}\t{' '.join(f'{pin}={net}' for pin, net in pins.items())}\n")
            for name, pin, net in patch.rewired:
                record.write(f"rewired\t{name.strip()}\t{pin}={net}\n")


if __name__ == "__main__":
    main()
