#!/usr/bin/env python3
# MINV lane schedule generator and check

import argparse
import re
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "minv_schedule_pkg.sv"
STAGE_TABLE = ROOT / "model" / "stages" / "release.txt"

II = {2: 32, 3: 21, 4: 16, 5: 13}
TILE = 64
ELEMENT_LIMIT = 9
SUBCARRIER_LIMIT = 44

X_ENTRIES = ["x00", "x01", "x02", "x03", "x11", "x12", "x13", "x22", "x23", "x33"]
R_ENTRIES = ["r01", "r02", "r03", "r12", "r13", "r23"]
UPPER_PAIRS = [("x23", "x13"), ("x13", "x03"), ("x12", "x02")]
BYPASS = 32
Q_BASE = 16
STAGE_NAMES = ["factor_read", "reciprocal", "lane_recip", "lane_write", "weight_write"]


def read_stages(path):
    # One "name cycles" line for each stage of STAGE_NAMES, # starts a comment
    stages = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in STAGE_NAMES or not words[1].isdigit():
            raise SystemExit(f"{path}:{number}: not a stage line: {line}")
        if words[0] in stages:
            raise SystemExit(f"{path}:{number}: {words[0]} given twice")
        stages[words[0]] = int(words[1])
    missing = [name for name in STAGE_NAMES if name not in stages]
    if missing:
        raise SystemExit(f"{path}: no line for {', '.join(missing)}")
    if not 0 < stages["lane_recip"] < stages["lane_write"]:
        raise SystemExit(f"{path}: lane_recip must lie between L0 and lane_write")
    return stages


def set_stages(stages):
    # Derive the schedule's offsets and distances from the stage table
    global R_COPY, R_READABLE, RECIPROCAL, LANE_RECIP, LANE_WRITE, X_READABLE, W_GATHER, Q_LEAD, EARLIEST_LAST
    R_COPY = stages["factor_read"]
    R_READABLE = R_COPY + 1
    RECIPROCAL = stages["reciprocal"]
    LANE_RECIP = stages["lane_recip"]
    LANE_WRITE = stages["lane_write"]
    X_READABLE = LANE_WRITE + 1
    W_GATHER = LANE_WRITE + stages["weight_write"]
    Q_LEAD = stages["factor_read"]
    EARLIEST_LAST = {}
    for name in ["x23", "x12", "x01"]:
        EARLIEST_LAST[name] = diag_readable(int(name[2]))
    for above, below in UPPER_PAIRS:
        EARLIEST_LAST[below] = EARLIEST_LAST[above] + LANE_WRITE


Op = namedtuple("Op", "valid group wterm first last a_sel b_sel dest row")
OP_FIELDS = [("valid", 1), ("group", 2), ("wterm", 1), ("first", 1), ("last", 1),
             ("a_sel", 4), ("b_sel", 6), ("dest", 4), ("row", 2)]


def diag_readable(j):
    return R_COPY + (3 - j) + RECIPROCAL + 1


def x_index(i, j):
    return X_ENTRIES.index(f"x{i}{j}")


def pack(op):
    word = 0
    for name, width in OP_FIELDS:
        word = (word << width) | getattr(op, name)
    return word


class Term:
    def __init__(self, element, k):
        self.element = element
        self.k = k
        i, j = element.i, element.j
        if element.wterm:
            self.a_name = f"x{i}{k}"
            self.b_name = f"q{j}{k}"
            self.a_sel = 6 + x_index(i, k)
            self.b_sel = Q_BASE + 4 * j + k
        else:
            self.a_name = f"r{i}{k}"
            self.b_name = f"x{k}{j}"
            self.a_sel = R_ENTRIES.index(self.a_name)
            self.b_sel = x_index(k, j)

    def __repr__(self):
        return f"{self.element.name}.{self.a_name}*{self.b_name}"


class Element:
    def __init__(self, wterm, i, j):
        self.wterm = wterm
        self.i = i
        self.j = j
        self.name = f"{'w' if wterm else 'x'}{i}{j}"
        self.dest = 4 * i + j if wterm else x_index(i, j)
        ks = range(i, 4) if wterm else range(i + 1, j + 1)
        self.terms = [Term(self, k) for k in ks]

    @property
    def size(self):
        return len(self.terms)


X_ELEMENTS = [Element(False, i, j) for (i, j) in [(2, 3), (1, 2), (0, 1), (1, 3), (0, 2), (0, 3)]]
W_ELEMENTS = [Element(True, i, j) for i in range(4) for j in range(4)]
ELEMENTS = {element.name: element for element in X_ELEMENTS + W_ELEMENTS}


class Schedule:
    def __init__(self, lanes, slots):
        self.lanes = lanes
        self.ii = II[lanes]
        self.slots = sorted(slots, key=lambda slot: (slot[0], slot[1]))
        self.first = {}
        self.last = {}
        for (t, lane, term) in self.slots:
            self.first.setdefault(term.element.name, term)
            self.last[term.element.name] = term
        w_offsets = [t for (t, _, term) in self.slots if term.element.wterm]
        self.q_read = min(w_offsets) - Q_LEAD
        self.w_write = max(w_offsets) + W_GATHER
        last_use = max(self.bank_uses())
        self.banks = 1
        while self.banks * self.ii + R_COPY <= last_use:
            self.banks += 1
        largest = max(max(t for (t, _, _) in self.slots), self.w_write)
        self.groups = 1 + largest // self.ii

    def bank_uses(self):
        for (t, _, term) in self.slots:
            yield t
            if not term.element.wterm:
                yield t + LANE_RECIP
                if term is self.last[term.element.name]:
                    yield t + LANE_WRITE

    def params(self):
        return {"ii": self.ii, "banks": self.banks, "groups": self.groups,
                "q_read": self.q_read, "w_write": self.w_write}

    def table(self):
        last = {}
        for (t, lane, term) in self.slots:
            if term is self.last[term.element.name]:
                last[term.element.name] = (t, lane)
        table = {}
        for (t, lane, term) in self.slots:
            element = term.element
            b_sel = term.b_sel
            if not element.wterm and term.b_name in last and last[term.b_name][0] + LANE_WRITE == t:
                b_sel = BYPASS + last[term.b_name][1]
            key = (t % self.ii, lane)
            if key in table:
                raise SystemExit(f"LANES={self.lanes}: two terms in phase {key[0]} lane {lane}")
            table[key] = Op(1, t // self.ii, int(element.wterm), int(term is self.first[element.name]),
                            int(term is self.last[element.name]), term.a_sel, b_sel, element.dest,
                            element.i if not element.wterm else 0)
        return table


# placement search

class Search:
    def __init__(self, lanes, last_w, latency_limit):
        self.lanes = lanes
        self.ii = II[lanes]
        self.last_w = last_w
        self.first_w = last_w - self.ii + 1
        self.latency_limit = latency_limit
        self.busy = [[False] * self.ii for _ in range(lanes)]
        self.done = {}
        self.placed = []

    def fits(self, lane, start, size):
        return all(not self.busy[lane][(start + n) % self.ii] for n in range(size))

    def mark(self, lane, start, size, value):
        for n in range(size):
            self.busy[lane][(start + n) % self.ii] = value

    def lane_choices(self):
        seen_empty = False
        for lane in range(self.lanes):
            if not any(self.busy[lane]):
                if seen_empty:
                    continue
                seen_empty = True
            yield lane

    def x_last(self, name):
        if name in self.done:
            return self.done[name][1]
        bound = EARLIEST_LAST[name]
        for above, below in UPPER_PAIRS:
            if below == name and above in self.done:
                bound = max(bound, self.done[above][1] + LANE_WRITE)
        return bound

    def x_ready(self, name):
        i, j = int(name[1]), int(name[2])
        if i == j:
            return diag_readable(j)
        return self.done[name][1] + LANE_WRITE

    def x_terms(self, element):
        def ready(term):
            return max(self.x_ready(term.b_name), R_READABLE, diag_readable(element.i) - LANE_RECIP)
        terms = sorted(element.terms, key=lambda term: (term is element.terms[0], ready(term)))
        earliest = max(ready(term) - n for n, term in enumerate(terms))

        # Delay an element by up to six cycles to free a slot
        latest = earliest + 6
        for above, below in UPPER_PAIRS:
            if below == element.name:
                latest = min(latest, self.done[above][1] + self.latency_limit - element.size + 1)
        return terms, range(earliest, latest + 1)

    def w_terms(self, element):
        def ready(term):
            if term.element.i == term.k:
                return diag_readable(term.k)
            return self.x_last(term.a_name) + X_READABLE
        terms = sorted(element.terms, key=ready)
        earliest = max(ready(term) - n for n, term in enumerate(terms))
        return terms, max(earliest, self.first_w)

    def room(self, index):
        # Prune where the free runs after each release time cannot hold the remaining W blocks.
        pending = [(self.w_terms(element)[1], element.size) for element in W_ELEMENTS[index:]]
        for release in sorted({start for start, _ in pending}):
            sizes = [size for start, size in pending if start >= release]
            cells = 0
            blocks = 0
            for lane in range(self.lanes):
                run = 0
                for offset in range(release, self.last_w + 2):
                    if offset <= self.last_w and not self.busy[lane][offset % self.ii]:
                        run += 1
                        continue
                    cells += run
                    blocks += run // min(sizes)
                    run = 0
            if cells < sum(sizes) or blocks < len(sizes):
                return False
        return True

    def place_x(self, index):
        if index == len(X_ELEMENTS):
            return self.place_w(0)
        if not self.room(0):
            return False
        element = X_ELEMENTS[index]
        terms, starts = self.x_terms(element)
        for start in starts:
            for lane in self.lane_choices():
                if not self.fits(lane, start, element.size):
                    continue
                self.mark(lane, start, element.size, True)
                self.done[element.name] = (lane, start + element.size - 1)
                self.placed.append((element, lane, start, terms))
                if self.place_x(index + 1):
                    return True
                self.placed.pop()
                del self.done[element.name]
                self.mark(lane, start, element.size, False)
        return False

    def place_w(self, index):
        if index == len(W_ELEMENTS):
            return True
        if not self.room(index):
            return False
        element = W_ELEMENTS[index]
        terms, earliest = self.w_terms(element)
        latest = self.last_w - element.size + 1

        # Order the four elements of one row, which are interchangeable.
        floor = None
        if element.j > 0:
            _, lane, start, _ = self.placed[-1]
            floor = (start, lane)

        for start in range(earliest, latest + 1):
            for lane in range(self.lanes):
                if floor is not None and (start, lane) <= floor:
                    continue
                if not self.fits(lane, start, element.size):
                    continue
                self.mark(lane, start, element.size, True)
                self.placed.append((element, lane, start, terms))
                if self.place_w(index + 1):
                    return True
                self.placed.pop()
                self.mark(lane, start, element.size, False)
        return False

    def schedule(self):
        slots = []
        for element, lane, start, terms in self.placed:
            for n, term in enumerate(terms):
                slots.append((start + n, lane, term))
        return Schedule(self.lanes, slots)


def solve(lanes, progress=False):
    # Take the earliest last W term, then the shortest element latency.
    for last_w in range(EARLIEST_LAST["x03"] + X_READABLE, SUBCARRIER_LIMIT - W_GATHER + 1):
        for latency_limit in range(LANE_WRITE, ELEMENT_LIMIT + 1):
            search = Search(lanes, last_w, latency_limit)
            if search.place_x(0):
                return search.schedule()
        if progress:
            print(f"  LANES={lanes}: no schedule with the last W term at offset {last_w}")
    raise SystemExit(f"LANES={lanes}: no schedule within {SUBCARRIER_LIMIT} cycles")


# package text

PARAMS = ["ii", "banks", "groups", "q_read", "w_write"]


def op_text(op):
    fields = ", ".join(f"{name}: {width}'d{getattr(op, name)}" for name, width in OP_FIELDS)
    return f"'{{{fields}}}"


def describe(op):
    if op.wterm:
        i, j = divmod(op.dest, 4)
        return f"w{i}{j} += {X_ENTRIES[op.a_sel - 6]} * conj(q{j}{(op.b_sel - Q_BASE) % 4})"
    source = X_ENTRIES[op.b_sel] if op.b_sel < BYPASS else f"lane {op.b_sel - BYPASS}"
    return f"{X_ENTRIES[op.dest]} -= {R_ENTRIES[op.a_sel]} * {source}"


def package_text(schedules):
    lines = [
        "// Generated by model/schedule.py",
        "package minv_schedule_pkg;",
        "",
        "  typedef struct packed {",
        "    logic       valid;",
        "    logic [1:0] group;   // subcarrier context, 0 = the one launched at the latest phase 0",
        "    logic       wterm;   // 1: term of W (B conjugated), 0: term of X (product negated)",
        "    logic       first;",
        "    logic       last;",
        "    logic [3:0] a_sel;   // 0-5: r01 r02 r03 r12 r13 r23; 6-15: X entry a_sel-6",
        "    logic [5:0] b_sel;   // 0-9: X entry; 16-31: Q entry 16+4*j+k (Q_jk); 32-36: bypass from lane b_sel-32",
        "    logic [3:0] dest;    // X entry index (X term) or 4*i+j (W_ij)",
        "    logic [1:0] row;     // i, whose d_i scales an X element",
        "  } lane_op_t;",
    ]
    for param in PARAMS:
        lines += ["", f"  function automatic int {param}(input int lanes);", "    case (lanes)"]
        for lanes, schedule in schedules.items():
            lines.append(f"      {lanes}: {param} = {schedule.params()[param]};")
        lines += [f"      default: {param} = 0;", "    endcase", "  endfunction"]

    lines += ["", "  function automatic lane_op_t op(input int lanes, input int phase, input int lane);",
              "    op = '0;", "    case (lanes)"]
    for lanes, schedule in schedules.items():
        table = schedule.table()
        lines += [f"      {lanes}:", "        case (phase)"]
        for phase in sorted({phase for phase, _ in table}):
            lines += [f"          {phase}:", "            case (lane)"]
            for lane in range(lanes):
                if (phase, lane) in table:
                    op = table[(phase, lane)]
                    lines.append(f"              {lane}: op = {op_text(op)};  // {describe(op)}")
            lines += ["              default: ;", "            endcase"]
        lines += ["          default: ;", "        endcase"]
    lines += ["      default: ;", "    endcase", "  endfunction", "", "endpackage"]
    return "\n".join(lines) + "\n"


def parse_package(text):
    params = defaultdict(dict)
    tables = defaultdict(dict)
    function = None
    lanes = phase = None
    for line in text.splitlines():
        found = re.match(r"\s*function automatic \w+ (\w+)\(", line)
        if found:
            function = found.group(1)
            continue
        if function in PARAMS:
            found = re.match(r"\s*(\d+): (\w+) = (-?\d+);", line)
            if found and found.group(2) == function:
                params[int(found.group(1))][function] = int(found.group(3))
        elif function == "op":
            found = re.match(r"( +)(\d+):(.*)$", line)
            if not found:
                continue
            depth, value, rest = len(found.group(1)), int(found.group(2)), found.group(3)
            if depth == 6:
                lanes = value
            elif depth == 10:
                phase = value
            elif depth == 14:
                fields = dict(re.findall(r"(\w+): \d+'d(\d+)", rest))
                if (phase, value) in tables[lanes]:
                    raise ValueError(f"LANES={lanes}: phase {phase} lane {value} given twice")
                tables[lanes][(phase, value)] = Op(*(int(fields[name]) for name, _ in OP_FIELDS))
    return dict(params), dict(tables)


# tile check

class Checker:
    def __init__(self, lanes, params, table, schedule, single_x_writer):
        self.lanes = lanes
        self.params = params
        self.table = table
        self.schedule = schedule
        self.single_x_writer = single_x_writer
        self.ii = params["ii"]
        self.violations = []

    def fail(self, text):
        self.violations.append(text)

    def run(self):
        self.check_conflicts()
        runs = self.execute()
        self.element_latency = defaultdict(set)
        self.subcarrier_latency = set()
        self.x_writes = defaultdict(list)
        for n in range(TILE):
            self.check_subcarrier(n, runs)
        self.check_x_writes()
        return self.violations

    def check_conflicts(self):
        # Overlay the tile's subcarriers and count the terms on each lane and cycle.
        busy = defaultdict(list)
        for n in range(TILE):
            for (t, lane, term) in self.schedule.slots:
                busy[(n * self.ii + t, lane)].append((n, term))
        for (cycle, lane), users in sorted(busy.items()):
            if len(users) > 1:
                names = ", ".join(f"subcarrier {n} {term}" for n, term in users)
                self.fail(f"lane {lane} cycle {cycle}: conflict of {names}")

    def execute(self):
        # Replay the table as the sequencer does and file each term under its subcarrier.
        runs = defaultdict(list)
        span = TILE + self.params["groups"] + self.params["banks"] + 1
        for cycle in range(span * self.ii):
            phase = cycle % self.ii
            for lane in range(self.lanes):
                op = self.table.get((phase, lane))
                if op is None or not op.valid:
                    continue
                n = cycle // self.ii - op.group
                if n >= 0:
                    runs[n].append((cycle, lane, op))
        return runs

    def decode(self, op):
        if op.wterm:
            if op.dest > 15 or not 6 <= op.a_sel <= 15:
                return None
            i, j = divmod(op.dest, 4)
            a_name = X_ENTRIES[op.a_sel - 6]
            if int(a_name[1]) != i or not Q_BASE <= op.b_sel < BYPASS:
                return None
            k = int(a_name[2])
            if op.b_sel != Q_BASE + 4 * j + k:
                return None
            return f"w{i}{j}", k
        if op.dest > 9 or op.a_sel > 5:
            return None
        name = X_ENTRIES[op.dest]
        a_name = R_ENTRIES[op.a_sel]
        k = int(a_name[2])
        if a_name[1] != name[1] or not int(name[1]) < k <= int(name[2]):
            return None
        if op.b_sel < 10 and op.b_sel != x_index(k, int(name[2])):
            return None
        if 10 <= op.b_sel < BYPASS or op.b_sel >= BYPASS + self.lanes:
            return None
        return name, k

    def check_subcarrier(self, n, runs):
        ii = self.ii
        start = n * ii
        banks = self.params["banks"]
        reuse = (n + banks) * ii + R_COPY
        where = f"subcarrier {n}"

        # Collect the terms of each element
        found = defaultdict(list)
        for cycle, lane, op in runs[n]:
            key = self.decode(op)
            if key is None:
                self.fail(f"{where} cycle {cycle} lane {lane}: malformed operation {op}")
                continue
            found[key[0]].append((cycle, lane, key[1], op))
        last = {}
        for name, element in ELEMENTS.items():
            terms = sorted(found.get(name, []))
            ks = sorted(k for _, _, k, _ in terms)
            if ks != sorted(term.k for term in element.terms):
                self.fail(f"{where} {name}: terms k={ks}, expected {[t.k for t in element.terms]}")
                continue
            lanes = {lane for _, lane, _, _ in terms}
            cycles = [cycle for cycle, _, _, _ in terms]
            if len(lanes) != 1 or cycles != list(range(cycles[0], cycles[0] + len(cycles))):
                self.fail(f"{where} {name}: terms not consecutive on one lane: {terms}")
            flags = [(op.first, op.last) for _, _, _, op in terms]
            expected = [(int(n == 0), int(n == len(terms) - 1)) for n in range(len(terms))]
            if flags != expected:
                self.fail(f"{where} {name}: first and last flags {flags}, expected {expected}")
            if not element.wterm:
                if terms[-1][2] != element.i + 1:
                    self.fail(f"{where} {name}: last term has k={terms[-1][2]}, not {element.i + 1}")
                if any(op.row != element.i for _, _, _, op in terms):
                    self.fail(f"{where} {name}: row field differs from {element.i}")
            last[name] = (terms[-1][0], terms[-1][1])
        if len(last) != len(ELEMENTS):
            return

        # File the register-file write of each element of X, at L7 of its last term
        for element in X_ELEMENTS:
            cycle, lane = last[element.name]
            self.x_writes[(cycle + LANE_WRITE, n % banks)].append((lane, n, element.name))

        # Readiness of register-file entries
        ready = {}
        for j in range(4):
            ready[f"x{j}{j}"] = start + diag_readable(j)
        for element in X_ELEMENTS:
            ready[element.name] = last[element.name][0] + X_READABLE

        def bank_read(cycle, what):
            if cycle >= reuse:
                self.fail(f"{where} cycle {cycle}: {what} read after the bank is reused at {reuse}")

        for name, terms in found.items():
            for cycle, lane, k, op in terms:
                term = f"{where} {name} k={k} cycle {cycle}"
                if op.wterm:
                    a_name = X_ENTRIES[op.a_sel - 6]
                    if cycle < ready[a_name]:
                        self.fail(f"{term}: {a_name} read at {cycle}, readable from {ready[a_name]}")
                    bank_read(cycle, a_name)
                    q_first = start + self.params["q_read"] + Q_LEAD
                    if not q_first <= cycle < q_first + ii:
                        self.fail(f"{term}: Q read outside its window {q_first} to {q_first + ii - 1}")
                    continue
                if cycle < start + R_READABLE:
                    self.fail(f"{term}: R read before offset {R_READABLE}")
                bank_read(cycle, R_ENTRIES[op.a_sel])
                b_name = f"x{k}{name[2]}"
                if op.b_sel >= BYPASS:
                    producer = last.get(b_name)
                    if b_name not in last or producer != (cycle - LANE_WRITE, op.b_sel - BYPASS):
                        self.fail(f"{term}: bypass from lane {op.b_sel - BYPASS} does not carry {b_name}")
                else:
                    if cycle < ready[b_name]:
                        self.fail(f"{term}: {b_name} read at {cycle}, readable from {ready[b_name]}")
                    bank_read(cycle, b_name)
                d_name = f"d{op.row}"
                if cycle + LANE_RECIP < start + diag_readable(op.row):
                    self.fail(f"{term}: {d_name} read at {cycle + LANE_RECIP}, "
                              f"readable from {start + diag_readable(op.row)}")
                bank_read(cycle + LANE_RECIP, d_name)
                if op.last and cycle + LANE_WRITE >= reuse:
                    self.fail(f"{term}: {name} written after the bank is reused")

        # Fixed latencies
        for above, below in UPPER_PAIRS:
            used = [cycle for cycle, _, k, _ in found[below] if f"x{k}{below[2]}" == above]
            latency = used[0] - last[above][0]
            self.element_latency[f"{above}->{below}"].add(latency)
            if latency > ELEMENT_LIMIT:
                self.fail(f"{where}: {above} to {below} takes {latency} cycles")

        w_cycles = [cycle for name, terms in found.items() if name[0] == "w" for cycle, *_ in terms]
        w_write = start + self.params["w_write"]
        for name, terms in found.items():
            if name[0] == "w" and last[name][0] + W_GATHER > w_write:
                self.fail(f"{where} {name}: result gathered after the weight write at {w_write}")
        next_w = [cycle for name, terms in runs_w(runs, n + 1) for cycle in terms]
        if next_w and min(next_w) < max(w_cycles) + 1:
            self.fail(f"{where}: gather register overwritten by subcarrier {n + 1} before the write")
        latency = w_write - start
        self.subcarrier_latency.add(latency)
        if latency > SUBCARRIER_LIMIT:
            self.fail(f"{where}: weight write {latency} cycles after the R read")

    def check_x_writes(self):
        # Keep X on lanes 0 and 1 where one writer is required
        # The register file's bank 1 write select is seen at the pins only for
        # lanes 2 and 3 writing X, so this bound is what makes it unobservable.
        if self.single_x_writer:
            for lane in sorted({lane for writers in self.x_writes.values() for lane, _, _ in writers} - {0, 1}):
                self.fail(f"lane {lane} writes X, which only lanes 0 and 1 may")

        # Count the cycles in which two lanes write X into one bank
        self.x_clashes = 0
        for (cycle, bank), writers in sorted(self.x_writes.items()):
            if len({lane for lane, _, _ in writers}) < 2:
                continue
            self.x_clashes += 1
            if self.single_x_writer:
                names = ", ".join(f"subcarrier {n} {name} on lane {lane}" for lane, n, name in writers)
                self.fail(f"bank {bank} cycle {cycle}: two lanes write X in one cycle: {names}")


def runs_w(runs, n):
    cycles = defaultdict(list)
    for cycle, _, op in runs.get(n, []):
        if op.valid and op.wterm:
            cycles[op.dest].append(cycle)
    return cycles.items()


# faults for showing that the check fails

def corrupt(table, fault, ii):
    table = dict(table)
    if fault == "bypass":
        # Take the first bypassed operand from the register file instead.
        key = min(k for k, op in table.items() if not op.wterm and op.b_sel >= BYPASS)
        op = table[key]
        below = X_ENTRIES[op.dest]
        table[key] = op._replace(b_sel=x_index(int(below[1]) + 1, int(below[2])))
    elif fault == "phase":
        # Move the first X term one cycle later, over whatever that slot held.
        key = min(k for k, op in table.items() if not op.wterm)
        op = table.pop(key)
        table[((key[0] + 1) % ii, key[1])] = op
    return table


def apply_edits(table, path, lanes):
    # Each line "move LANES PHASE LANE PHASE LANE" moves one operation of the table, fields unchanged.
    table = dict(table)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 6 or words[0] != "move" or not all(word.isdigit() for word in words[1:]):
            raise SystemExit(f"{path}:{number}: not an edit: {line}")
        edit_lanes, phase, lane, new_phase, new_lane = (int(word) for word in words[1:])
        if edit_lanes != lanes:
            continue
        if (phase, lane) not in table:
            raise SystemExit(f"{path}:{number}: LANES={lanes} has no operation in phase {phase} lane {lane}")
        if (new_phase, new_lane) in table:
            raise SystemExit(f"{path}:{number}: LANES={lanes} phase {new_phase} lane {new_lane} is taken")
        table[(new_phase, new_lane)] = table.pop((phase, lane))
        print(f"  LANES={lanes}: {path.name}: operation of phase {phase} lane {lane} moved to "
              f"phase {new_phase} lane {new_lane}")
    return table


def span(values):
    if not values:
        return "not measured"
    return str(min(values)) if min(values) == max(values) else f"{min(values)} to {max(values)}"


def main():
    parser = argparse.ArgumentParser(description="MINV lane schedule")
    parser.add_argument("action", choices=["gen", "check"])
    parser.add_argument("--lanes", type=int, nargs="*", default=sorted(II))
    parser.add_argument("--fault", choices=["bypass", "phase"])
    parser.add_argument("--edit", type=Path)
    parser.add_argument("--single-x-writer", type=int, nargs="*", default=[4])
    parser.add_argument("--package", type=Path, default=PACKAGE)
    parser.add_argument("--stages", type=Path, default=STAGE_TABLE)
    args = parser.parse_args()

    set_stages(read_stages(args.stages))
    print(f"stage table {args.stages.resolve().relative_to(ROOT) if args.stages.resolve().is_relative_to(ROOT) else args.stages}: "
          f"element written {LANE_WRITE} cycles after its last term, d read at L{LANE_RECIP}, "
          f"R copied at {R_COPY}, weight write {W_GATHER} cycles after the last W term")

    schedules = {}
    for lanes in args.lanes:
        print(f"searching LANES={lanes}, II={II[lanes]}", flush=True)
        schedules[lanes] = solve(lanes, progress=True)

    if args.action == "gen":
        args.package.write_text(package_text(schedules))
        print(f"wrote {args.package}")
        return 0

    # Compare the package with the search result
    failed = False
    params, tables = parse_package(args.package.read_text())
    for lanes, schedule in schedules.items():
        own = schedule.table()
        if tables.get(lanes) != own or params.get(lanes) != schedule.params():
            print(f"LANES={lanes}: {args.package} differs from the generated schedule")
            failed = True

    rows = []
    for lanes, schedule in schedules.items():
        table = tables.get(lanes, {})
        if args.fault:
            table = corrupt(table, args.fault, schedule.ii)
        if args.edit:
            table = apply_edits(table, args.edit, lanes)
        single = lanes in args.single_x_writer
        checker = Checker(lanes, params.get(lanes, schedule.params()), table, schedule, single)
        violations = checker.run()
        for text in violations[:20]:
            print(f"  LANES={lanes}: {text}")
        if len(violations) > 20:
            print(f"  LANES={lanes}: {len(violations) - 20} more violations")
        for pair, values in checker.element_latency.items():
            print(f"  LANES={lanes}: {pair} {span(values)} cycles over {TILE} subcarriers")
        print(f"  LANES={lanes}: R read to weight write {span(checker.subcarrier_latency)} cycles "
              f"over {TILE} subcarriers")
        writers = sorted({lane for entries in checker.x_writes.values() for lane, _, _ in entries})
        print(f"  LANES={lanes}: X written by lanes {', '.join(str(lane) for lane in writers) or 'none'}")
        print(f"  LANES={lanes}: two lanes write X into one bank in {checker.x_clashes} cycles over {TILE} "
              f"subcarriers ({'none allowed' if single else 'not limited'})")
        p = checker.params
        element_worst = max((max(v) for v in checker.element_latency.values()), default="-")
        subcarrier_worst = max(checker.subcarrier_latency, default="-")
        rows.append(f"{lanes:>5} {p['ii']:>3} {p['banks']:>5} {p['groups']:>6} {p['q_read']:>6} "
                    f"{p['w_write']:>7} {element_worst:>5} {subcarrier_worst:>5} "
                    f"{len(violations):>10}")
        failed = failed or bool(violations)

    print(f"{'LANES':>5} {'II':>3} {'banks':>5} {'groups':>6} {'q_read':>6} {'w_write':>7} "
          f"{'lat_a':>5} {'lat_b':>5} {'violations':>10}")
    print("\n".join(rows))
    print("schedule check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
