#!/usr/bin/env python3
# Scan shift bench of a netlist
import argparse
import os
import re
import sys

OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_SUFFIXES = ["R", "L", "SL"]
PATTERNS = ["zeros", "alternating", "walking one", "random", "unload"]


class NetlistError(Exception):
    pass


# Read instances and assignments of a flat netlist
def net_name(text):
    return re.sub(r"\s+", "", text).replace("\\", "")


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    statements = text.split(";")
    instances, assigns = {}, {}
    for index, statement in enumerate(statements):
        body = statement.strip()
        if body.startswith("assign "):
            left, right = body[len("assign "):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", body, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        instances[name.replace("\\", "")] = {"master": master, "pins": pins, "statement": index}
    return statements, instances, assigns


def driver_map(instances):
    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return drivers


# Find the port behind a net through buffers and inverter pairs
def source_port(net, instances, assigns, drivers):
    inverted = False
    for _ in range(256):
        if net in assigns:
            net = assigns[net]
        elif net in drivers and re.match(r"(BUF|HB)", instances[drivers[net][0]]["master"]):
            net = instances[drivers[net][0]]["pins"].get("A", "")
        elif net in drivers and re.match(r"(INV|CKINV)", instances[drivers[net][0]]["master"]):
            inverted = not inverted
            net = instances[drivers[net][0]]["pins"].get("A", "")
        else:
            return None if inverted else net
    return None


# Input of an AND gate that scan_en or test_mode drives, as it passes the chain in shift mode
def scan_control(pins, instances, assigns, drivers):
    for pin in ("A", "B"):
        if source_port(pins.get(pin, ""), instances, assigns, drivers) in ("scan_en", "test_mode"):
            return pin
    return None


# Follow a chain back from its scan output to its scan input
def trace_chain(chain, instances, assigns, drivers):
    net = f"scan_out[{chain}]"
    cells, inverters, buffers, gates = [], 0, 0, 0
    target = f"scan_in[{chain}]"
    for _ in range(100000):
        if net == target:
            return {"cells": list(reversed(cells)), "inverters": inverters, "buffers": buffers, "gates": gates}
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            reached = f"{cells[-1]}/SI" if cells else f"scan_out[{chain}]"
            raise NetlistError(f"{reached} is driven by nothing (net {net or 'open'})")
        name, pin = drivers[net]
        master = instances[name]["master"]
        pins = instances[name]["pins"]
        if re.match(r"SDF[HL]x", master) and pin == "QN":
            cells.append(name)
            net = pins.get("SI", "")
        elif re.match(r"(INV|CKINV)", master):
            inverters += 1
            net = pins.get("A", "")
        elif re.match(r"(BUF|HB)", master):
            buffers += 1
            net = pins.get("A", "")
        elif re.match(r"AND2x", master) and scan_control(pins, instances, assigns, drivers):
            gates += 1
            net = pins.get("B" if scan_control(pins, instances, assigns, drivers) == "A" else "A", "")
        else:
            raise NetlistError(f"the path back from scan_out[{chain}] reaches {master} {name}/{pin}")
        if name in cells[:-1]:
            raise NetlistError(f"the path back from scan_out[{chain}] loops at {name}")
    raise NetlistError(f"the path back from scan_out[{chain}] does not end")


# Read the chain order written by the stitch
def read_chains(path):
    chains = {}
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"domain": words[2], "count": int(words[5]), "cells": []}
            else:
                chains[current]["cells"].append(words[0])
    return chains


# Apply the edits of a bad case to a copy of the netlist
def mutate(statements, instances, chains, case_path):
    edits = []
    with open(case_path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if words:
                edits.append(words)
    changed = list(statements)
    declare = []

    def cell(chain, position):
        name = chains[chain]["cells"][position - 1]
        if name not in instances:
            raise NetlistError(f"chain {chain} cell {position} ({name}) is not in the netlist")
        return name

    def set_si(name, net):
        index = instances[name]["statement"]
        replacement = re.sub(r"\.SI\s*\([^()]*\)", f".SI({net})", changed[index])
        if replacement == changed[index]:
            raise NetlistError(f"{name} has no SI pin")
        changed[index] = replacement

    for words in edits:
        if words[0] == "swap":
            chain, first, second = (int(word) for word in words[1:4])
            one, other = cell(chain, first), cell(chain, second)
            one_net = instances[one]["pins"]["SI"]
            other_net = instances[other]["pins"]["SI"]
            set_si(one, other_net)
            set_si(other, one_net)
            print(f"bad case: chain {chain}, SI of cells {first} and {second} swapped ({one}, {other})")
        elif words[0] == "cut":
            chain, position = int(words[1]), int(words[2])
            name = cell(chain, position)
            open_net = f"scan_cut_{chain}_{position}"
            set_si(name, open_net)
            declare.append(open_net)
            print(f"bad case: chain {chain} cut at the SI of cell {position} ({name})")
        elif words[0] == "untie":
            name = words[1]
            if name not in instances:
                raise NetlistError(f"{name} is not in the netlist")
            open_net = f"scan_untied_{name}"
            set_si(name, open_net)
            declare.append(open_net)
            print(f"bad case: SI of {name} taken off its tie")
        else:
            raise NetlistError(f"unknown edit {' '.join(words)} in {case_path}")
    result = ";".join(changed)
    if declare:
        first_wire = result.index("\n wire ")
        result = result[:first_wire] + "".join(f"\n wire {net};" for net in declare) + result[first_wire:]
    return result


# Write the kit's cell models for every threshold voltage
# The kit has models of the RVT cells alone, and the other threshold voltages
# have the same functions, so the LVT and SLVT models are renamed copies.
def write_cell_models(kit_dir, path):
    parts = [f"// Generated by scripts/scan_shift.py from the cell models in {kit_dir}\n"]
    for suffix in VT_SUFFIXES:
        for group in CELL_GROUPS:
            matches = sorted(name for name in os.listdir(kit_dir)
                             if name.startswith(f"asap7sc7p5t_{group}_RVT_") and name.endswith(".v"))
            if not matches:
                raise NetlistError(f"no {group} cell models in {kit_dir}")
            with open(os.path.join(kit_dir, matches[0])) as source:
                text = source.read()
            if suffix != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            parts.append(text)

        # Taps, fill and decoupling cells have no function
        with open(os.path.join(kit_dir, "empty.v")) as source:
            text = source.read()
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
    with open(path, "w") as output:
        output.write("\n".join(parts))


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


# Write the bench: flush, then shift each pattern through every chain at once
def write_bench(path, chains, traces, off_chain, window, seed):
    count = len(chains)
    listed = [chains[index]["count"] for index in range(count)]
    inversions = [-1 if traces[index] is None else
                  len(traces[index]["cells"]) + traces[index]["inverters"] for index in range(count)]
    domains = [f'"{chains[index]["domain"]}"' for index in range(count)]
    cycles = window * len(PATTERNS)
    bench = f"""// Generated by scripts/scan_shift.py: scan shift bench of minv
`timescale 1ns/1ps

module minv_scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int WINDOW = {window};
  localparam int CYCLES = {cycles};
  localparam int LISTED_LENGTH [CHAINS] = {sv_list(listed)};
  localparam int TRACED_INVERSIONS [CHAINS] = {sv_list(inversions)};
  localparam string DOMAIN [CHAINS] = {sv_list(domains)};
  localparam string PATTERN_NAME [5] = {sv_list('"' + name + '"' for name in PATTERNS)};
  localparam int OFF_CHAIN = {off_chain};

  logic          tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic          sent     [CHAINS][CYCLES];
  logic          received [CHAINS][CYCLES];

  minv dut (
    .clk               (tester_clock),
    .hclk              (tester_clock),
    .rst_n             (1'b1),
    .hresetn           (1'b1),
    .issue_valid       (1'b0),
    .issue_factor_bank (1'b0),
    .issue_weight_bank (1'b0),
    .issue_count       (6'd0),
    .issue_tag         (4'd0),
    .issue_ready       (),
    .cmpl_valid        (),
    .cmpl_tag          (),
    .cmpl_status       (),
    .qr_wr_en          (1'b0),
    .qr_wr_bank        (1'b0),
    .qr_wr_addr        (8'd0),
    .qr_wr_data        (256'd0),
    .det_rd_en         (1'b0),
    .det_rd_bank       (1'b0),
    .det_rd_addr       (7'd0),
    .det_rd_valid      (),
    .det_rd_data       (),
    .vec_in_valid      (1'b0),
    .vec_in_data       (512'd0),
    .vec_out_valid     (),
    .vec_out_data      (),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (8'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .irq               (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Shift clock at 100 MHz on both clock ports
  always #5 tester_clock = ~tester_clock;

  // Pattern bit of one chain in one cycle
  function automatic logic pattern_bit(int chain, int cycle, int random_bits);
    int pattern;
    int offset;
    pattern = cycle / WINDOW;
    offset = cycle % WINDOW;
    case (pattern)
      1: return logic'((offset + chain) % 2);
      2: return logic'(offset == chain);
      3: return logic'(random_bits[chain % 32]);
      default: return 1'b0;
    endcase
  endfunction

  // Find the delay and polarity at which the output repeats the input
  function automatic int find_length(int chain, output logic inverted);
    for (int delay = 1; delay < WINDOW; delay++) begin
      logic polarity;
      logic match;
      polarity = received[chain][WINDOW] ^ sent[chain][WINDOW - delay];
      match = !$isunknown(polarity);
      for (int cycle = WINDOW; cycle < CYCLES && match; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        inverted = polarity;
        return delay;
      end
    end
    inverted = 1'bx;
    return 0;
  endfunction

  int failures = 0;

  initial begin
    int random_bits;
    void'($urandom({seed}));
    $display("scan shift: %0d chains, %0d cycles at 10 ns, the first %0d to flush the chains", CHAINS, CYCLES, WINDOW);

    // Drive between edges, and sample the outputs before the next edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge tester_clock);
      random_bits = $urandom();
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern_bit(chain, cycle, random_bits);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % WINDOW == 0) begin
        $display("scan shift: %s pattern from cycle %0d", PATTERN_NAME[cycle / WINDOW], cycle);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic inverted;
      logic expected;
      int   found;
      int   mismatches [4];
      string verdict;
      found = find_length(chain, inverted);
      expected = logic'(TRACED_INVERSIONS[chain] % 2);
      for (int pattern = 0; pattern < 4; pattern++) begin
        mismatches[pattern] = 0;
        for (int offset = 0; offset < WINDOW; offset++) begin
          int cycle;
          cycle = pattern * WINDOW + offset + LISTED_LENGTH[chain];
          if (cycle >= WINDOW && received[chain][cycle] !== (sent[chain][cycle - LISTED_LENGTH[chain]] ^ expected)) begin
            mismatches[pattern]++;
          end
        end
      end
      if (found == LISTED_LENGTH[chain] && TRACED_INVERSIONS[chain] >= 0 && inverted === expected &&
          mismatches[0] + mismatches[1] + mismatches[2] + mismatches[3] == 0) begin
        verdict = "PASS";
      end else begin
        verdict = "FAIL";
        failures++;
      end
      $display("scan shift: chain %0d %s length found %0d, listed %0d, output %s, traced %s, mismatches %0d/%0d/%0d/%0d, %s",
               chain, DOMAIN[chain], found, LISTED_LENGTH[chain],
               found == 0 ? "unmatched" : (inverted ? "inverted" : "true"),
               TRACED_INVERSIONS[chain] < 0 ? "no path" : (expected ? "inverted" : "true"),
               mismatches[0], mismatches[1], mismatches[2], mismatches[3], verdict);
    end

    if (OFF_CHAIN != 0) begin
      $display("scan shift: %0d scan flops of the netlist lie on no chain, FAIL", OFF_CHAIN);
      failures++;
    end
    if (failures != 0) begin
      $error("scan shift: FAIL, %0d faults in %0d chains", failures, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
"""
    with open(path, "w") as output:
        output.write(bench)


def write_bench_files(args):
    os.makedirs(args.out, exist_ok=True)
    print(f"scan shift: reading {args.netlist}")
    statements, instances, assigns = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    netlist = args.netlist
    if args.bad_case:
        netlist = os.path.join(args.out, "netlist.v")
        with open(netlist, "w") as output:
            output.write(f"// Generated by scripts/scan_shift.py from {args.netlist} with the edits of {args.bad_case}\n")
            output.write(mutate(statements, instances, chains, args.bad_case))
        statements, instances, assigns = read_netlist(netlist)

    # Trace every chain in the netlist
    drivers = driver_map(instances)
    scan_cells = sorted(name for name, instance in instances.items() if re.match(r"SDF[HL]x", instance["master"]))
    traces, traced = {}, set()
    for chain in sorted(chains):
        try:
            trace = trace_chain(chain, instances, assigns, drivers)
        except NetlistError as error:
            print(f"scan shift: chain {chain} trace: {error}")
            traces[chain] = None
            continue
        traces[chain] = trace
        traced.update(trace["cells"])
        order = "in the listed order" if trace["cells"] == chains[chain]["cells"] else "NOT in the listed order"
        print(f"scan shift: chain {chain} trace: {len(trace['cells'])} cells, {trace['inverters']} inverters, "
              f"{trace['buffers']} buffers, {trace['gates']} scan gates, {order}")
    # Spare flops lie on no chain until an ECO uses them: tied inputs, an unloaded output and a spare_ name
    loaded = {net for instance in instances.values() for pin, net in instance["pins"].items() if pin not in OUTPUT_PINS}
    tied = {net for net, (name, pin) in drivers.items() if re.match(r"TIE(LO|HI)x", instances[name]["master"])}
    spares = set()
    for name in set(scan_cells) - traced:
        pins = instances[name]["pins"]
        if name.lstrip("\\").startswith("spare_") and pins.get("QN", "") not in loaded and \
                all(pins.get(pin, "") in tied for pin in ("D", "SI", "SE")):
            spares.add(name)
    missing = len(set(scan_cells) - traced - spares)
    print(f"scan shift: {len(traced)} of {len(scan_cells)} scan flops on a traced chain, {len(spares)} unused spares, "
          f"{missing} on none")

    # Write the bench and its file list
    window = max(chain["count"] for chain in chains.values()) + args.margin
    bench = os.path.join(args.out, "minv_scan_shift_tb.sv")
    write_bench(bench, chains, traces, missing, window, args.seed)
    with open(os.path.join(args.out, "files.f"), "w") as output:
        output.write(f"// Generated by scripts/scan_shift.py: files of the scan shift bench\n")
        output.write("\n".join([args.models, args.memory_model, netlist, bench]) + "\n")
    print(f"scan shift: bench {bench}, window {window} cycles")


def main():
    parser = argparse.ArgumentParser(description="Scan shift bench of a netlist, and the cell models it runs with.")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="write the kit's cell models for every threshold voltage")
    models.add_argument("--out", required=True)
    models.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    bench = commands.add_parser("bench", help="trace the chains of a netlist and write its bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True, help="chain order written by the stitch")
    bench.add_argument("--models", required=True, help="cell models written by the models command")
    bench.add_argument("--out", required=True, help="folder for the bench and its file list")
    bench.add_argument("--memory-model", default="rtl/models/fakeram7_64x256.sv")
    bench.add_argument("--margin", type=int, default=16, help="cycles shifted beyond the longest chain")
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--bad-case", help="edits that make a bad copy of the netlist")
    args = parser.parse_args()

    if args.command == "models":
        write_cell_models(args.kit, args.out)
        print(f"scan shift: cell models of {args.kit} in {args.out}")
    else:
        write_bench_files(args)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan shift: ERROR {error}")
        sys.exit(1)
