#!/usr/bin/env python3
# ECO 1 gate patch of the routed netlist

import argparse
import re
import sys

from eco_spares import assign_spares, free_spares, rewire_spare, write_spare_wiring

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
PARTS = (("re", 0), ("im", 16))
DATA_BITS = 15

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = dict(CONNECTION.findall(body))
            self.instances[name] = {"cell": cell, "pins": pins, "span": match.span()}
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name]["cell"]

    def pin(self, name, pin):
        return self.instances[name]["pins"][pin]

    def driving_instance(self, net):
        if net not in self.driver:
            sys.exit(f"eco1 netlist: net {net} has no driver")
        return self.driver[net][0]

    # Follow a net back through buffers to the net that carries its value
    def source(self, net):
        while net in self.driver:
            name = self.driver[net][0]
            if not self.cell(name).startswith("BUF"):
                break
            net = self.pin(name, "A")
        return net

    # The net whose inverse a net carries, through buffers on both sides of the inverter
    def inverted_source(self, net):
        net = self.source(net)
        if net not in self.driver or not self.cell(self.driver[net][0]).startswith("INV"):
            return None
        return self.source(self.pin(self.driver[net][0], "A"))

    # Follow a net forward through buffers to the gate that drives it
    def logic_driver(self, net):
        name = self.driving_instance(net)
        while self.cell(name).startswith("BUF"):
            name = self.driving_instance(self.pin(name, "A"))
        return name


def register(netlist, lane, name):
    instance = f"\\g_lane[{lane}].lane_unit.{name}$_DFF_P_"
    if instance not in netlist.instances:
        sys.exit(f"eco1 netlist: register {instance} not found")
    return instance


def register_output(netlist, lane, name):
    return netlist.pin(register(netlist, lane, name), "QN")


def expect(condition, message):
    if not condition:
        sys.exit(f"eco1 netlist: {message}")


class Patch:
    def __init__(self):
        self.cells = []
        self.nets = []
        self.rewired = []

    def net(self, name):
        self.nets.append(name)
        return name

    # Instances take the name of their output net with a suffix, as Verilog readers keep one namespace
    def gate(self, cell, name, output, **inputs):
        pins = dict(inputs)
        pins["Y"] = output
        self.cells.append((cell, f"{name}_gate", pins))
        return output


# Follow the D net of a result register back through buffers and inverters to its gate
# Every net on the way must have this path as its only load, so that rewiring
# the gate changes nothing but the register.
def bit_gate(netlist, net, label):
    inverted = False
    while True:
        loads = netlist.loads.get(net, [])
        expect(len(loads) == 1, f"{label}: net {net} has {len(loads)} loads on the way to the register")
        name = netlist.driving_instance(net)
        cell = netlist.cell(name)
        if cell.startswith("BUF"):
            net = netlist.pin(name, "A")
        elif cell.startswith("INV"):
            inverted = not inverted
            net = netlist.pin(name, "A")
        else:
            return name, inverted


# Whether a gate, seen through an even or odd number of inverters, is an AO21 or its complement
# An OAI21 gives the same function from the complemented inputs, and synthesis
# or repair may split either into the opposite gate and an inverter.
GATE_FORMS = (("AO21x", False, False), ("AOI21x", True, False), ("OAI21x", False, True), ("OA21x", True, True))


def complemented_form(cell, inverted):
    for prefix, form_inverted, complemented in GATE_FORMS:
        if cell.startswith(prefix) and inverted == form_inverted:
            return complemented
    return None


# Find the truncation and saturation gates of one part of one lane
# Each data bit of the base is an AO21 of the truncated bit, the part's in-range
# signal and its high-saturation signal, or an OAI21 of the trunc register's QN
# output and the complements of the two signals. The forms may mix within a
# part. The patch takes the in-range signal as exact, as the base's saturation
# flag is made from it.
def find_part(netlist, lane, part, offset):
    bits = []
    common = {}
    first = {}
    for bit in range(DATA_BITS):
        label = f"lane {lane} {part} bit {bit}"
        result = register(netlist, lane, f"result6[{offset + bit}]")
        gate, inverted = bit_gate(netlist, netlist.pin(result, "D"), label)
        complemented = complemented_form(netlist.cell(gate), inverted)
        expect(complemented is not None,
               f"{label}: {gate} is {netlist.cell(gate)}{' behind an inverter' if inverted else ''}, "
               f"neither an AO21 nor an OAI21")
        form = "OAI21" if complemented else "AO21"

        # Take the truncated bit at the input that carries it, QN itself in an OAI21
        truncated = register_output(netlist, lane, f"trunc_{part}5[{bit}]")
        if complemented:
            carries_bit = [pin for pin in ("A1", "A2") if netlist.source(netlist.pin(gate, pin)) == truncated]
        else:
            carries_bit = [pin for pin in ("A1", "A2") if netlist.inverted_source(netlist.pin(gate, pin)) == truncated]
        expect(len(carries_bit) == 1,
               f"{label}: no single A input of {gate} is the {'' if complemented else 'inverted '}trunc_{part}5[{bit}]")
        pins = {"sum": carries_bit[0], "in_range": "A2" if carries_bit[0] == "A1" else "A1", "high": "B"}

        # Check that the bits of one form share their saturation signals
        first.setdefault(complemented, bit)
        for signal in ("in_range", "high"):
            net = netlist.source(netlist.pin(gate, pins[signal]))
            expect(common.setdefault((complemented, signal), net) == net,
                   f"{label}: {pins[signal]} of {gate} differs from the {form} of bit {first[complemented]}")
        bits.append({"gate": gate, "complemented": complemented, "pins": pins,
                     "t": None if complemented else netlist.pin(gate, pins["sum"])})

    # Both forms must take the same signals in opposite polarity
    if (False, "in_range") in common and (True, "in_range") in common:
        for signal in ("in_range", "high"):
            true_net = common[(False, signal)]
            complement_net = common[(True, signal)]
            expect(netlist.inverted_source(true_net) == complement_net or netlist.inverted_source(complement_net) == true_net,
                   f"lane {lane} {part}: {signal} of the AO21 bits, {true_net}, is not the inverse of "
                   f"that of the OAI21 bits, {complement_net}")

    # Sign bit: the inverted sign of the truncated value
    result = register(netlist, lane, f"result6[{offset + 15}]")
    inverter = netlist.logic_driver(netlist.pin(result, "D"))
    sign = register_output(netlist, lane, f"trunc_{part}5[35]")
    expect(netlist.cell(inverter).startswith("INV") and netlist.source(netlist.pin(inverter, "A")) == sign,
           f"lane {lane} {part} bit 15: D of {result} is not the inverted sign")
    return {"bits": bits, "sign_register": result,
            "in_range": common.get((False, "in_range")), "high": common.get((False, "high")),
            "not_in_range": common.get((True, "in_range")), "not_high": common.get((True, "high"))}


# Name the gate form of each bit and the saturation signals found
def describe(found):
    text = []
    for complemented, form, signals in ((False, "AO21", ("in range", "high")), (True, "OAI21", ("not in range", "not high"))):
        bits = [str(bit) for bit, match in enumerate(found["bits"]) if match["complemented"] == complemented]
        if bits:
            nets = [found[name.replace(" ", "_")] for name in signals]
            text.append(f"{form} bits {' '.join(bits)}, {signals[0]} {nets[0]}, {signals[1]} {nets[1]}")
    return "; ".join(text)


# Round half to even ahead of the existing saturation gates
def patch_part(netlist, patch, lane, part, found):
    prefix = f"eco1_lane{lane}_{part}"
    qn = lambda name: register_output(netlist, lane, name)
    bits = found["bits"]

    # Truncated bits 1 to 14 for the carries, inverted from QN where an OAI21 takes QN alone
    t = [match["t"] for match in bits]
    for bit, match in enumerate(bits[1:], 1):
        if match["complemented"]:
            t[bit] = patch.gate("INVx1_ASAP7_75t_R", f"{prefix}_t{bit}", patch.net(f"{prefix}_t{bit}"),
                                A=qn(f"trunc_{part}5[{bit}]"))

    # Round up where guard and (sticky or bit 0) are set
    round_up = patch.gate("AOI21x1_ASAP7_75t_R", f"{prefix}_round", patch.net(f"{prefix}_round"),
                          A1=qn(f"sticky_{part}5"), A2=qn(f"trunc_{part}5[0]"), B=qn(f"guard_{part}5"))

    # Bit 15 of the truncated value
    t.append(patch.gate("INVx1_ASAP7_75t_R", f"{prefix}_t15", patch.net(f"{prefix}_t15"),
                        A=qn(f"trunc_{part}5[15]")))

    # AND of two to four nets
    def conjunction(name, inputs, drive=None):
        drive = drive or (2 if len(inputs) == 2 else 1)
        pins = {chr(ord("A") + index): net for index, net in enumerate(inputs)}
        return patch.gate(f"AND{len(inputs)}x{drive}_ASAP7_75t_R", f"{prefix}_{name}", patch.net(f"{prefix}_{name}"), **pins)

    # Carry into bit 1: guard and bit 0, as the sticky bit matters only where bit 0 is clear
    carry = [round_up, patch.gate("NOR2x1_ASAP7_75t_R", f"{prefix}_carry1", patch.net(f"{prefix}_carry1"),
                                  A=qn(f"guard_{part}5"), B=qn(f"trunc_{part}5[0]"))]
    for bit in range(2, 4):
        carry.append(conjunction(f"carry{bit}", [carry[1]] + t[1:bit]))
    carry.append(conjunction("carry4", [carry[1]] + t[1:4], drive=2))

    # Products of bits 4 to 7, 8 to 11 and 12 to 14
    products = [conjunction(f"product{first}", t[first:last]) for first, last in ((4, 8), (8, 12), (12, 15))]

    # Carries into bits 5 to 16, those into bits 8, 12 and 15 one gate after the carry into bit 4
    # The carry into bit 15 decides the high saturation of all bits, so it waits
    # for no chain of groups.
    lookahead = {8: 1, 12: 2, 15: 3}
    for bit in range(5, 17):
        if bit in lookahead:
            inputs = [carry[4]] + products[:lookahead[bit]]
        else:
            start = max(edge for edge in (4, 8, 12, 15) if edge < bit)
            inputs = [carry[start]] + t[start:bit]
        carry.append(conjunction(f"carry{bit}", inputs))

    # Sums of bits 0 to 14, complemented from QN for an OAI21
    sums = []
    for bit, match in enumerate(bits):
        if match["complemented"]:
            sums.append(patch.gate("XOR2x1_ASAP7_75t_R", f"{prefix}_not_sum{bit}", patch.net(f"{prefix}_not_sum{bit}"),
                                   A=qn(f"trunc_{part}5[{bit}]"), B=carry[bit]))
        else:
            sums.append(patch.gate("XOR2x1_ASAP7_75t_R", f"{prefix}_sum{bit}", patch.net(f"{prefix}_sum{bit}"),
                                   A=t[bit], B=carry[bit]))

    # Invert the base's in-range signal for the sign and the flag where only OAI21 bits take it
    in_range = found["in_range"]
    if in_range is None:
        in_range = patch.gate("INVx1_ASAP7_75t_R", f"{prefix}_base_in_range", patch.net(f"{prefix}_base_in_range"),
                              A=found["not_in_range"])

    # 32767 rounded up saturates high
    no_overflow = patch.gate("NAND2x1_ASAP7_75t_R", f"{prefix}_no_overflow", patch.net(f"{prefix}_no_overflow"),
                             A=qn(f"trunc_{part}5[35]"), B=carry[15])
    high = {}
    if found["high"] is not None:
        high[False] = patch.gate("AO21x2_ASAP7_75t_R", f"{prefix}_high", patch.net(f"{prefix}_high"),
                                 A1=qn(f"trunc_{part}5[35]"), A2=carry[15], B=found["high"])
    if found["not_high"] is not None:
        high[True] = patch.gate("AND2x2_ASAP7_75t_R", f"{prefix}_not_high", patch.net(f"{prefix}_not_high"),
                                A=found["not_high"], B=no_overflow)

    # -1 rounded up clears the sign
    sign = patch.gate("AOI21x1_ASAP7_75t_R", f"{prefix}_sign", patch.net(f"{prefix}_sign"),
                      A1=carry[16], A2=in_range, B=qn(f"trunc_{part}5[35]"))

    # -32769 rounded up comes back into range, with bits 35 to 16 set and bit 15 clear
    upper = [patch.gate("OR5x1_ASAP7_75t_R", f"{prefix}_upper{group}", patch.net(f"{prefix}_upper{group}"),
                        **{chr(ord("A") + index): qn(f"trunc_{part}5[{16 + 5 * group + index}]") for index in range(5)})
             for group in range(4)]
    not_ones = patch.gate("OR4x1_ASAP7_75t_R", f"{prefix}_not_ones", patch.net(f"{prefix}_not_ones"),
                          **{chr(ord("A") + index): net for index, net in enumerate(upper)})
    low_carry = patch.gate("NAND2x1_ASAP7_75t_R", f"{prefix}_low_carry", patch.net(f"{prefix}_low_carry"),
                           A=carry[15], B=qn(f"trunc_{part}5[15]"))
    back_in_range = patch.gate("NOR2x1_ASAP7_75t_R", f"{prefix}_back_in_range", patch.net(f"{prefix}_back_in_range"),
                               A=not_ones, B=low_carry)
    unsaturated = patch.gate("OA21x2_ASAP7_75t_R", f"{prefix}_unsaturated", patch.net(f"{prefix}_unsaturated"),
                             A1=in_range, A2=back_in_range, B=no_overflow)

    # Keep the base's in-range signal on the data bits
    # Rounding moves a value across the range only at 32767, where the high
    # signal decides, and at -32769, whose data bits equal those of -32768.
    for bit, match in enumerate(bits):
        pins = match["pins"]
        patch.rewired.append((match["gate"], {pins["sum"]: sums[bit], pins["high"]: high[match["complemented"]]}))
    patch.rewired.append((found["sign_register"], {"D": sign}))
    return unsaturated


def write_netlist(netlist, patch, path, source, spares):
    blocks = {}
    for name, pins in patch.rewired:
        start, end = netlist.instances[name]["span"]
        block = netlist.text[start:end]
        for pin, net in pins.items():
            block, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", block)
            expect(count == 1, f"pin {pin} of {name} not found once")
        blocks[name] = block

    # Rewire each spare that stands in for a new cell
    for cell, name, pins in patch.cells:
        if name in spares:
            blocks[spares[name]] = rewire_spare(netlist, spares[name], cell, pins)

    pieces = []
    position = 0
    for name in sorted(blocks, key=lambda name: netlist.instances[name]["span"][0]):
        start, end = netlist.instances[name]["span"]
        pieces.append(netlist.text[position:start])
        pieces.append(blocks[name])
        position = end
    pieces.append(netlist.text[position:])
    text = "".join(pieces)

    declarations = "".join(f"  wire {net};\n" for net in patch.nets)
    cells = []
    for cell, name, pins in patch.cells:
        if name in spares:
            continue
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        cells.append(f" {cell} {name} ({connections});\n")
    end = text.rindex("endmodule")
    module_body = text.index(");", text.index("module minv")) + 2
    text = text[:module_body] + "\n" + declarations + text[module_body:end] + "".join(cells) + text[end:]
    with open(path, "w") as output:
        output.write(f"// Generated by eco/eco1_netlist.py from {source}\n")
        output.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--record")
    parser.add_argument("--spare-wiring", help="pins of the spares that the patch uses, for the layout stage")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    print(f"eco1 netlist: {len(netlist.instances)} instances in {args.netlist}")

    patch = Patch()
    for lane in range(args.lanes):
        unsaturated = {}
        for part, offset in PARTS:
            found = find_part(netlist, lane, part, offset)
            unsaturated[part] = patch_part(netlist, patch, lane, part, found)
            print(f"eco1 netlist: lane {lane} {part}: {describe(found)}")

        # Saturation flag from both parts after rounding
        flag = patch.gate("NAND2x1_ASAP7_75t_R", f"eco1_lane{lane}_saturated", patch.net(f"eco1_lane{lane}_saturated"),
                          A=unsaturated["re"], B=unsaturated["im"])
        patch.rewired.append((register(netlist, lane, "saturated6"), {"D": flag}))

    # Let the spares of each lane's group stand in for new cells of their kind
    spares = {}
    for lane in range(args.lanes):
        pool = free_spares(netlist, f"lane{lane}", OUTPUT_PINS)
        lane_cells = [entry for entry in patch.cells if entry[1].startswith(f"eco1_lane{lane}_")]
        spares.update(assign_spares(lane_cells, pool))
        used = sum(1 for entry in lane_cells if entry[1] in spares)
        print(f"eco1 netlist: lane {lane}: {used} of {len(lane_cells)} new cells on spares, "
              f"{sum(len(names) for names in pool.values())} spares left")

    write_netlist(netlist, patch, args.out, args.netlist, spares)
    print(f"eco1 netlist: {len(patch.cells) - len(spares)} new cells, {len(spares)} spares used, "
          f"{len(patch.rewired)} instances rewired, written to {args.out}")
    if args.spare_wiring:
        write_spare_wiring(args.spare_wiring, patch.cells, spares, args.netlist)
    if args.record:
        with open(args.record, "w") as record:
            record.write("# Generated by eco/eco1_netlist.py\n")
            for cell, name, pins in patch.cells:
                if name in spares:
                    record.write(f"spare\t{spares[name]}\t{cell}\tfor {name}\n")
                else:
                    record.write(f"added\t{name}\t{cell}\n")
            for name, pins in patch.rewired:
                record.write(f"rewired\t{name}\t{' '.join(f'{pin}={net}' for pin, net in pins.items())}\n")


if __name__ == "__main__":
    main()
