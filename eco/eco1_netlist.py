#!/usr/bin/env python3
# ECO 1 gate patch of the routed netlist

import argparse
import re
import sys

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


# Find the truncation and saturation gates of one part of one lane
# Each data bit of the base is an AO21 of the bit, the part's in-range signal
# and its high-saturation signal. The patch takes the in-range signal as exact,
# as the base's saturation flag is made from it.
def find_part(netlist, lane, part, offset):
    found = {"data": [], "t": []}
    common = {}
    for bit in range(DATA_BITS):
        result = register(netlist, lane, f"result6[{offset + bit}]")
        gate = netlist.logic_driver(netlist.pin(result, "D"))
        expect(netlist.cell(gate).startswith("AO21x"),
               f"lane {lane} {part} bit {bit}: {gate} is {netlist.cell(gate)}, not an AO21")
        value = netlist.pin(gate, "A1")
        inverter = netlist.logic_driver(value)
        truncated = register_output(netlist, lane, f"trunc_{part}5[{bit}]")
        expect(netlist.cell(inverter).startswith("INV") and netlist.source(netlist.pin(inverter, "A")) == truncated,
               f"lane {lane} {part} bit {bit}: A1 of {gate} is not the inverted trunc_{part}5[{bit}]")
        for pin in ("A2", "B"):
            net = netlist.source(netlist.pin(gate, pin))
            expect(common.setdefault(pin, net) == net,
                   f"lane {lane} {part} bit {bit}: {pin} of {gate} differs from bit 0")
        found["data"].append(gate)
        found["t"].append(value)

    # Sign bit: the inverted sign of the truncated value
    result = register(netlist, lane, f"result6[{offset + 15}]")
    inverter = netlist.logic_driver(netlist.pin(result, "D"))
    sign = register_output(netlist, lane, f"trunc_{part}5[35]")
    expect(netlist.cell(inverter).startswith("INV") and netlist.source(netlist.pin(inverter, "A")) == sign,
           f"lane {lane} {part} bit 15: D of {result} is not the inverted sign")
    found["sign_register"] = result
    found["in_range"] = common["A2"]
    found["high"] = common["B"]
    return found


# Round half to even ahead of the existing saturation gates
def patch_part(netlist, patch, lane, part, found):
    prefix = f"eco1_lane{lane}_{part}"
    qn = lambda name: register_output(netlist, lane, name)
    t = list(found["t"])

    # Round up where guard and (sticky or bit 0) are set
    round_up = patch.gate("AOI21x1_ASAP7_75t_R", f"{prefix}_round", patch.net(f"{prefix}_round"),
                          A1=qn(f"sticky_{part}5"), A2=qn(f"trunc_{part}5[0]"), B=qn(f"guard_{part}5"))

    # Bit 15 of the truncated value
    t.append(patch.gate("INVx1_ASAP7_75t_R", f"{prefix}_t15", patch.net(f"{prefix}_t15"),
                        A=qn(f"trunc_{part}5[15]")))

    # Carries into bits 1 to 16, in groups of four
    carry = [round_up]
    base = round_up
    for group in range(4):
        for width in range(1, 5):
            bit = 4 * group + width
            cell = f"AND{width + 1}x{2 if width == 1 else 1}_ASAP7_75t_R"
            inputs = [base] + t[4 * group:bit]
            pins = {chr(ord("A") + index): net for index, net in enumerate(inputs)}
            carry.append(patch.gate(cell, f"{prefix}_carry{bit}", patch.net(f"{prefix}_carry{bit}"), **pins))
        base = carry[4 * group + 4]

    # Sums of bits 0 to 14
    sums = [patch.gate("XOR2x1_ASAP7_75t_R", f"{prefix}_sum{bit}", patch.net(f"{prefix}_sum{bit}"),
                       A=t[bit], B=carry[bit]) for bit in range(DATA_BITS)]

    # 32767 rounded up saturates high
    overflow = patch.gate("AND2x2_ASAP7_75t_R", f"{prefix}_overflow", patch.net(f"{prefix}_overflow"),
                          A=qn(f"trunc_{part}5[35]"), B=carry[15])
    no_overflow = patch.gate("NAND2x1_ASAP7_75t_R", f"{prefix}_no_overflow", patch.net(f"{prefix}_no_overflow"),
                             A=qn(f"trunc_{part}5[35]"), B=carry[15])
    high = patch.gate("OR2x2_ASAP7_75t_R", f"{prefix}_high", patch.net(f"{prefix}_high"),
                      A=found["high"], B=overflow)
    in_range = patch.gate("AND2x2_ASAP7_75t_R", f"{prefix}_in_range", patch.net(f"{prefix}_in_range"),
                          A=found["in_range"], B=no_overflow)

    # -1 rounded up clears the sign
    sign = patch.gate("AOI21x1_ASAP7_75t_R", f"{prefix}_sign", patch.net(f"{prefix}_sign"),
                      A1=carry[16], A2=found["in_range"], B=qn(f"trunc_{part}5[35]"))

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
                             A1=found["in_range"], A2=back_in_range, B=no_overflow)

    for bit, gate in enumerate(found["data"]):
        patch.rewired.append((gate, {"A1": sums[bit], "A2": in_range, "B": high}))
    patch.rewired.append((found["sign_register"], {"D": sign}))
    return unsaturated


def write_netlist(netlist, patch, path, source):
    changes = {name: pins for name, pins in patch.rewired}
    pieces = []
    position = 0
    for name, pins in sorted(changes.items(), key=lambda item: netlist.instances[item[0]]["span"][0]):
        start, end = netlist.instances[name]["span"]
        block = netlist.text[start:end]
        for pin, net in pins.items():
            block, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", block)
            expect(count == 1, f"pin {pin} of {name} not found once")
        pieces.append(netlist.text[position:start])
        pieces.append(block)
        position = end
    pieces.append(netlist.text[position:])
    text = "".join(pieces)

    declarations = "".join(f"  wire {net};\n" for net in patch.nets)
    cells = []
    for cell, name, pins in patch.cells:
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
            print(f"eco1 netlist: lane {lane} {part}: in range {found['in_range']}, high {found['high']}")

        # Saturation flag from both parts after rounding
        flag = patch.gate("NAND2x1_ASAP7_75t_R", f"eco1_lane{lane}_saturated", patch.net(f"eco1_lane{lane}_saturated"),
                          A=unsaturated["re"], B=unsaturated["im"])
        patch.rewired.append((register(netlist, lane, "saturated6"), {"D": flag}))

    write_netlist(netlist, patch, args.out, args.netlist)
    print(f"eco1 netlist: {len(patch.cells)} new cells, {len(patch.rewired)} instances rewired, written to {args.out}")
    if args.record:
        with open(args.record, "w") as record:
            record.write("# Generated by eco/eco1_netlist.py\n")
            for cell, name, pins in patch.cells:
                record.write(f"added\t{name}\t{cell}\n")
            for name, pins in patch.rewired:
                record.write(f"rewired\t{name}\t{' '.join(f'{pin}={net}' for pin, net in pins.items())}\n")


if __name__ == "__main__":
    main()
