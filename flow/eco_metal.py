#!/usr/bin/env python3
"""Metal-only functional patch: the new netlist's changed logic laid onto the spare cells of a routed layout."""

import argparse
import collections
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

from eco_cut import register_table, split_point
from eco_patch import Library, function_of, read_def, read_verilog, unescape

SPARE = re.compile(r"^spare(\d+)_(nand|nor|aoi|oai|xor|inv|buf|flop|tiehi|tielo)(\d*)$")
SPARE_FUNCTIONS = {"nand": "NAND2", "nor": "NOR2", "aoi": "AOI22", "oai": "OAI22", "xor": "XOR2",
                   "inv": "INV", "buf": "BUF", "flop": "SDFH"}
KIND_OF_FUNCTION = {function: kind for kind, function in SPARE_FUNCTIONS.items()}
SPARE_MASTERS = ["NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "XOR2x2", "INVx1", "BUFx2", "TIEHIx1", "TIELOx1"]
SCAN_PINS = ("SI", "SE")
CLOCK_PINS = ("CLK", "wclk", "rclk")
HELD_LOW = ("scan_en", "test_mode")
WIDTH = 2048
EXHAUSTIVE_SUPPORT = 16


# liberty functions

def tokens(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()]|[01]", text)


def parse_function(text):
    """a liberty function as a tree: ("pin", name), ("const", 0|1), ("not", x), ("and"|"or"|"xor", a, b)"""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        word = take()
        if word == "!":
            node = ("not", primary())
        elif word == "(":
            node = disjunction()
            if take() != ")":
                raise SystemExit(f"eco_metal: unbalanced function '{text}'")
        elif word in ("0", "1"):
            node = ("const", int(word))
        else:
            node = ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(items):
        raise SystemExit(f"eco_metal: cannot read function '{text}'")
    return tree


def evaluate(tree, pins, ones):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return ones if tree[1] else 0
    if kind == "not":
        return ones ^ evaluate(tree[1], pins, ones)
    left, right = evaluate(tree[1], pins, ones), evaluate(tree[2], pins, ones)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def smt(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], pins)})"
    return f"({kind} {smt(tree[1], pins)} {smt(tree[2], pins)})"


def verilog(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], pins)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], pins)} {operator} {verilog(tree[2], pins)})"


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_functions(paths):
    """function name (NAND2) -> {output pin: tree}, and the names of state-holding cells"""
    functions, sequential = {}, set()
    for path in paths:
        cell = pin = None
        with open_text(path) as lines:
            for line in lines:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell, pin = function_of(found.group(1)), None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    sequential.add(cell)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    functions.setdefault(cell, {}).setdefault(pin, parse_function(found.group(1)))
    return functions, sequential


def write_spare_liberty(paths, out):
    """the island's cells from the platform's Liberty, under the first file's header"""
    wanted = {f"{name}_ASAP7_75t_R" for name in SPARE_MASTERS}
    header, cells = None, {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if first is None:
            continue
        if header is None:
            header = text[:first.start()]
        for found in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M):
            if found.group(1) not in wanted or found.group(1) in cells:
                continue
            depth, index = 0, found.end() - 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            cells[found.group(1)] = text[found.start():index + 1]
    missing = wanted - set(cells)
    if missing:
        raise SystemExit(f"eco_metal: no Liberty for {sorted(missing)}")
    Path(out).write_text(header + "\n".join(cells[name] for name in sorted(cells)) + "\n}\n")


# netlists as gate graphs

def random_word():
    """WIDTH random bits, in slices whose ones are 1/2, 1/8 or 1/32 likely, or as likely zeros, so that
    one-hot selects and wide AND-OR trees see their rare values too"""
    word = 0
    slice_width = WIDTH // 8
    for depth, invert in ((1, False), (1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True)):
        bits = (1 << slice_width) - 1
        for _ in range(depth):
            bits &= random.getrandbits(slice_width)
        if invert:
            bits ^= (1 << slice_width) - 1
        word = word << slice_width | bits
    return word


class Graph:
    """one netlist: nets with their driver, and the free inputs it shares with the other"""

    def __init__(self, netlist, functions, sequential, register_names):
        self.netlist = netlist
        self.library = netlist.library
        self.functions = functions
        self.driver, self.loads = {}, collections.defaultdict(list)
        self.free = {}
        self.constant = {}
        for name, cell in netlist.cells.items():
            master = cell["master"]
            base = function_of(master)
            kind = self.library.kind(master)
            outputs = set(self.library.outputs(master))
            for pin, net in cell["pins"].items():
                if not self.library.is_signal(master, pin):
                    continue
                if pin in outputs:
                    if kind == "macro" or base in sequential:
                        self.free[net] = ("state", register_names.get(name, name), pin)
                    elif base.startswith("TIE"):
                        self.constant[net] = 1 if base.startswith("TIEHI") else 0
                    else:
                        self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            net = netlist.port_net[port]
            if port.split("[")[0] in HELD_LOW:
                self.constant[net] = 0
            else:
                self.free[net] = ("port", port)

    def gate(self, net):
        name, pin = self.driver[net]
        cell = self.netlist.cells[name]
        return name, pin, cell, self.functions[function_of(cell["master"])][pin]

    def inputs(self, net):
        name, pin, cell, tree = self.gate(net)
        return {leaf: cell["pins"].get(leaf) for leaf in leaves(tree)}

    def order(self, nets):
        """the driven nets that the given ones depend on, inputs first"""
        done, order = set(), []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, ready = stack.pop()
                if net in done:
                    continue
                if ready or net not in self.driver:
                    done.add(net)
                    if net in self.driver:
                        order.append(net)
                    continue
                stack.append((net, True))
                for other in self.inputs(net).values():
                    if other is not None and other not in done:
                        stack.append((other, False))
        return order

    def support(self, net):
        return {self.free[other] for other in self.order([net]) + [net] if other in self.free} | \
            {self.free[leaf] for driven in self.order([net]) for leaf in self.inputs(driven).values() if leaf in self.free}

    def simulate(self, values, ones, nets=None):
        """values: {free key: bits}; returns {net: bits} for every net or for the cones of nets"""
        bits = {net: ones if value else 0 for net, value in self.constant.items()}
        for net, key in self.free.items():
            bits[net] = values[key] if key in values else values.setdefault(key, random_word())
        order = self.order(nets if nets is not None else list(self.driver))
        for net in order:
            name, pin, cell, tree = self.gate(net)
            pins = {leaf: bits.get(cell["pins"].get(leaf), 0) for leaf in leaves(tree)}
            bits[net] = evaluate(tree, pins, ones)
        return bits


def leaves(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(leaves(branch) for branch in tree[1:]))


def end_points(graph, names, sequential):
    """(register, macro or "port", pin) -> net, scan and clock pins aside"""
    ends = {}
    library = graph.library
    for name, cell in graph.netlist.cells.items():
        master = cell["master"]
        kind = library.kind(master)
        if kind != "macro" and function_of(master) not in sequential:
            continue
        for pin, net in library.inputs(master, cell["pins"]).items():
            if pin not in SCAN_PINS and pin not in CLOCK_PINS:
                ends[(names.get(name, name), pin)] = net
    for port in graph.netlist.outputs:
        ends[("port", port)] = graph.netlist.port_net[port]
    return ends



# proofs of kept nets

def expression_nets(tree):
    """the layout nets of an expression; a leaf ("var", key, inverted) is a new register's output"""
    if tree[0] in ("net", "var"):
        return {tree[1]} if tree[0] == "net" else set()
    return set().union(*(expression_nets(branch) for branch in tree[1]))


def expression_bits(tree, bits, ones, values=None):
    if tree[0] in ("net", "var"):
        value = bits[tree[1]] if tree[0] == "net" else values[tree[1]]
        return value ^ (ones if tree[2] else 0)
    parts = [expression_bits(branch, bits, ones, values) for branch in tree[1]]
    result = parts[0]
    for value in parts[1:]:
        result = result & value if tree[0] == "and" else result | value if tree[0] == "or" else result ^ value
    return result


def expression_text(tree, leaf, operators):
    if tree[0] in ("net", "var"):
        return leaf(tree)
    if len(tree[1]) == 1:
        return expression_text(tree[1][0], leaf, operators)
    return operators[tree[0]](expression_text(branch, leaf, operators) for branch in tree[1])


SMT_OPERATORS = {op: (lambda parts, op=op: f"({op} {' '.join(parts)})") for op in ("and", "or", "xor")}
VERILOG_OPERATORS = {op: (lambda parts, sign=sign: "(" + sign.join(parts) + ")")
                     for op, sign in (("and", " & "), ("or", " | "), ("xor", " ^ "))}


def prove(claims, new, base, workdir):
    """claims: [(new net, expression over layout nets)]; returns those proved, by evaluation or by SMT"""
    proved, by_solver = [], []
    for claim in claims:
        new_net, tree = claim
        operands = sorted(expression_nets(tree))
        support = sorted(set().union(new.support(new_net), *(base.support(net) for net in operands)))
        if len(support) > EXHAUSTIVE_SUPPORT:
            by_solver.append(claim)
            continue
        count = 1 << len(support)
        ones = (1 << count) - 1
        values = {}
        for index, key in enumerate(support):
            pattern = 0
            for row in range(count):
                if row >> index & 1:
                    pattern |= 1 << row
            values[key] = pattern
        left = new.simulate(dict(values), ones, [new_net])[new_net]
        right = expression_bits(tree, base.simulate(dict(values), ones, operands), ones, values)
        if left == right:
            proved.append(claim)
    if not by_solver:
        return proved
    lines = ["(set-logic QF_UF)"]
    declared = set()
    for index, (new_net, tree) in enumerate(by_solver):
        body, terms = [], {}
        for side, graph, nets in (("n", new, [new_net]), ("b", base, sorted(expression_nets(tree)))):
            cone = graph.order(nets)
            for driven in set(cone + nets) | {leaf for net in cone for leaf in graph.inputs(net).values()}:
                if driven in graph.free:
                    variable = "v" + re.sub(r"[^\w]", "_", "_".join(map(str, graph.free[driven])))
                    if variable not in declared:
                        lines.append(f"(declare-const {variable} Bool)")
                        declared.add(variable)
                    terms[(side, driven)] = variable
                elif driven in graph.constant:
                    terms[(side, driven)] = "true" if graph.constant[driven] else "false"
            for driven in cone:
                name, pin, cell, tree_of_gate = graph.gate(driven)
                pins = {leaf: terms.get((side, cell["pins"].get(leaf)), "false") for leaf in leaves(tree_of_gate)}
                term = f"t{index}_{side}{len(terms)}"
                body.append(f"(define-fun {term} () Bool {smt(tree_of_gate, pins)})")
                terms[(side, driven)] = term

        def leaf(node):
            kind, name, inverted = node
            if kind == "var":
                term = "v" + re.sub(r"[^\w]", "_", "_".join(map(str, name)))
                if term not in declared:
                    lines.append(f"(declare-const {term} Bool)")
                    declared.add(term)
            else:
                term = terms.get(("b", name), "false")
            return f"(not {term})" if inverted else term

        right = expression_text(tree, leaf, SMT_OPERATORS)
        lines += ["(push 1)"] + body + [f"(assert (not (= {terms.get(('n', new_net), 'false')} {right})))",
                                        "(check-sat)", "(pop 1)"]
    path = Path(workdir) / "kept.smt2"
    path.write_text("\n".join(lines) + "\n")
    answer = subprocess.run(["z3", str(path)], capture_output=True, text=True, timeout=3600)
    verdicts = answer.stdout.split()
    if len(verdicts) != len(by_solver) or set(verdicts) - {"sat", "unsat"}:
        raise SystemExit(f"eco_metal: the solver answered {answer.stdout[:200]} {answer.stderr[:200]}")
    return proved + [claim for claim, verdict in zip(by_solver, verdicts) if verdict == "unsat"]


# the layout's spares

def islands(database):
    """spare cells by kind, with their places, and each island's tie nets"""
    spares = collections.defaultdict(list)
    ties = {}
    for name, cell in database.cells.items():
        found = SPARE.match(name)
        if not found:
            continue
        island, kind = found.group(1), found.group(2)
        if kind in ("tiehi", "tielo"):
            output = database.library.outputs(cell["master"])[0]
            ties[(island, kind)] = (cell["pins"].get(output), cell["place"])
        else:
            spares[kind].append(name)
    return spares, ties


def free_spare(database, name, ties):
    """a spare is free while its inputs sit on its island's tie nets and its outputs drive nothing"""
    cell = database.cells[name]
    island = SPARE.match(name).group(1)
    tie_nets = {ties.get((island, kind), (None,))[0] for kind in ("tiehi", "tielo")}
    master = cell["master"]
    outputs = database.library.outputs(master)
    for pin, net in database.library.inputs(master, cell["pins"]).items():
        if pin in ("CLK", "SE", "SI"):
            continue
        if net not in tie_nets:
            return False
    if SPARE.match(name).group(2) == "flop":
        return True
    return not any(cell["pins"].get(pin) for pin in outputs)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(database, name):
    cell = database.cells[name]
    width, height = database.library.sizes.get(cell["master"], (0, 0))
    units = database.units
    return cell["place"][0] / units + width / 2, cell["place"][1] / units + height / 2


# stage 1: the kept nets and the logic left between them and the changed ends

def load(args):
    library = Library(args.lef)
    functions, sequential = read_functions(args.liberty)
    database = read_def(args.def_file, library)
    database.units = def_units(args.def_file)
    new = read_verilog(args.new, library)
    base_names = register_table(args.base_registers)
    new_names = register_table(args.new_registers)
    return library, functions, sequential, database, new, base_names, new_names


def def_units(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
    raise SystemExit(f"eco_metal: no units in {path}")


def chain_head(database, base, net):
    """the logic side of the buffers in front of an end: (cell, pin) whose input net may be rewired"""
    head = None
    while net in base.driver:
        name, pin = base.driver[net]
        cell = database.cells[name]
        if database.library.kind(cell["master"]) != "buffer" or len(base.loads[net]) != 1:
            break
        head = (name, "A")
        net = cell["pins"]["A"]
    return head


def residual(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    random.seed(1)
    library, functions, sequential, database, new, base_names, new_names = load(args)
    for table, netlist in ((base_names, database), (new_names, new)):
        for name, cell in netlist.cells.items():
            if function_of(cell["master"]) in sequential:
                table.setdefault(name, name)
    base = Graph(database, functions, sequential, base_names)
    patched = Graph(new, functions, sequential, new_names)

    # registers
    base_registers = {base_names[name] for name, cell in database.cells.items() if function_of(cell["master"]) in sequential
                      and library.kind(cell["master"]) != "macro" and not SPARE.match(name)}
    new_registers = {new_names[name]: name for name, cell in new.cells.items() if function_of(cell["master"]) in sequential}
    added = sorted(set(new_registers) - base_registers)
    removed = sorted(base_registers - set(new_registers))
    for source in added:
        cell = new.cells[new_registers[source]]
        clock = cell["pins"].get("CLK")
        if new.port_net.get("core_clk") != clock or not function_of(cell["master"]).startswith("DFFHQN"):
            raise SystemExit(f"eco_metal: new register {source} is not a plain flop on core_clk; a spare flop cannot hold it")

    # signatures over shared free inputs
    ones = (1 << WIDTH) - 1
    values = {}
    new_bits = patched.simulate(values, ones)
    base_bits = base.simulate(values, ones)

    # changed ends, from the register-by-register comparison where it answered, and from the signatures,
    # which must agree with it
    new_ends = end_points(patched, new_names, sequential)
    base_ends = end_points(base, base_names, sequential)
    differing = sorted(key for key, net in new_ends.items() if key in base_ends
                       and (key[0] != "port" or key[1].split("[")[0] not in args.inserted)
                       and new_bits.get(net, 0) != base_bits.get(base_ends[key], 0))
    changed = []
    for point in Path(args.diff).read_text().split() if args.diff else []:
        owner, pin = split_point(point)
        key = ("port", pin) if owner == "port" else (base_names.get(owner, owner), pin)
        if key not in new_ends or key not in base_ends:
            raise SystemExit(f"eco_metal: the comparison names {point}, which one netlist lacks")
        changed.append(key)
    if args.diff and set(differing) - set(changed):
        raise SystemExit(f"eco_metal: the layout differs from the new netlist at ends that the comparison proved equal: "
                         f"{sorted(set(differing) - set(changed))[:5]}")
    if not args.diff:
        changed = differing
        print(f"eco_metal: changed ends from {WIDTH} random cycles alone; sign-off's equiv check proves the rest")
    for owner, pin in changed:
        if pin in CLOCK_PINS:
            raise SystemExit(f"eco_metal: the clock of {owner} changed; a metal-only change cannot move a clock")
    ends = {key: new_ends[key] for key in changed}
    for source in added:
        ends[(source, "D")] = new.cells[new_registers[source]]["pins"]["D"]
    print(f"eco_metal: {len(changed)} changed ends, {len(added)} new and {len(removed)} removed registers")

    clock_nets = {net for net, items in base.loads.items() if any(pin in CLOCK_PINS for _, pin in items)}
    # buffer chains in front of changed ends: their nets would close a loop
    instance_of = {rtl: name for name, rtl in base_names.items() if name in database.cells}
    logic_side, chains = {}, set()
    for key in ends:
        owner, pin = key
        if owner == "port":
            net = database.port_net[pin]
        elif owner in instance_of:
            net = database.cells[instance_of[owner]]["pins"].get(pin)
        else:
            continue
        head = chain_head(database, base, net)
        while head and net != database.cells[head[0]]["pins"]["A"]:
            chains.add(net)
            net = database.cells[base.driver[net][0]]["pins"]["A"]
        logic_side[key] = net
    by_bits = collections.defaultdict(list)
    for net, bits in base_bits.items():
        if net in clock_nets or net in chains or bits in (0, ones) or not base.loads.get(net):
            continue
        by_bits[bits].append(net)
    new_register_nets = {new.cells[new_registers[source]]["pins"].get("QN"): source for source in added}

    def place_of_end(key):
        owner, pin = key
        if owner == "port":
            return None
        name = next((n for n, rtl in base_names.items() if rtl == owner), owner)
        return centre(database, name) if name in database.cells else None

    def candidates(net, near):
        found = []
        for inverted, bits in ((False, new_bits[net]), (True, new_bits[net] ^ ones)):
            for other in by_bits.get(bits, []):
                driver = base.driver.get(other)
                hold = bool(driver and re.match(r"^hold\d+$", driver[0]))
                where = centre(database, driver[0]) if driver else None
                far = distance(where, near) if where and near else 0.0
                found.append((inverted, hold, far, other))
        return [(other, inverted) for inverted, hold, far, other in sorted(found)]

    # one gate over two layout nets, the first from the old end's cone, may give an end's new function
    def base_cone(key, depth=8, limit=1500):
        start = logic_side.get(key)
        if start is None:
            return []
        found, front = [start], [start]
        for _ in range(depth):
            following = []
            for net in front:
                if net in base.driver:
                    following += [other for other in base.inputs(net).values() if other and other not in found]
            found += following
            front = following
            if len(found) > limit:
                break
        return [net for net in found if base_bits.get(net, 0) not in (0, ones) and net not in clock_nets]

    def one_gate(net, key):
        target = new_bits[net]
        options = []
        for first in base_cone(key):
            for first_inverted in (False, True):
                x = base_bits[first] ^ (ones if first_inverted else 0)
                wanted = [("xor", target ^ x)]
                if target & ~x & ones == 0:
                    wanted.append(("and", (target | ~x) & ones))
                if x & ~target & ones == 0:
                    wanted.append(("or", target & ~x))
                for op, y in wanted:
                    for y_inverted, bits in ((False, y), (True, y ^ ones)):
                        for second in by_bits.get(bits, [])[:2]:
                            options.append((op, [("net", first, first_inverted), ("net", second, y_inverted)]))
            if len(options) >= 8:
                break
        return options

    free_net = {key: net for net, key in base.free.items()}

    def difference(net, key, limit=10):
        """the new end as the old one with the minterms it gains and loses, over a few registers and ports"""
        old = logic_side.get(key)
        if old is None:
            return None
        target, before = new_bits[net], base_bits[old]
        gained, lost = target & ~before & ones, before & ~target & ones
        keys = sorted(patched.support(net) | base.support(old))
        gained_keys, lost_keys = [], []
        for variable in keys:
            flipped = dict(values)
            flipped[variable] = values[variable] ^ ones
            now_target = patched.simulate(flipped, ones, [net])[net]
            now_before = base.simulate(flipped, ones, [old])[old]
            if now_target & ~now_before & ones != gained:
                gained_keys.append(variable)
            if now_before & ~now_target & ones != lost:
                lost_keys.append(variable)
        added_keys = {("state", source, "QN") for source in added}
        print(f"eco_metal: {key[0]} {key[1]} gains minterms over {len(gained_keys)} inputs and loses some over "
              f"{len(lost_keys)}: {[k[1] for k in gained_keys + lost_keys][:12]}")
        if len(gained_keys) > limit or len(lost_keys) > limit \
                or any(k not in free_net and k not in added_keys for k in gained_keys + lost_keys):
            return None

        def literal(variable, inverted):
            return ("var", variable, inverted) if variable in added_keys else ("net", free_net[variable], inverted)

        parts = []
        for wanted, chosen in ((True, gained_keys), (False, lost_keys)):
            terms = []
            for row in range(1 << len(chosen)):
                trial = dict(values)
                for index, variable in enumerate(chosen):
                    trial[variable] = ones if row >> index & 1 else 0
                now_target = patched.simulate(trial, ones, [net])[net]
                now_before = base.simulate(trial, ones, [old])[old]
                # where the old net already gives the new value, the minterm may go either way
                care = ~now_before & ones if wanted else now_before
                bits = now_target & care if wanted else ~now_target & care
                if care and bits == care:
                    terms.append(("and", [literal(variable, not (row >> index & 1))
                                          for index, variable in enumerate(chosen)] or [("net", old, False)]))
                elif bits:
                    return None
            parts.append(terms)
        gained_terms, lost_terms = parts
        tree = ("net", old, False)
        if lost_terms:
            tree = ("and", [tree] + [("or", [(leaf[0], leaf[1], not leaf[2]) for leaf in term[1]]) for term in lost_terms])
        if gained_terms:
            tree = ("or", [tree] + gained_terms)
        return tree

    # walk back from each end: a proved match ends the walk
    kept, rectified, gates, constants, checked = {}, {}, set(), {}, 0
    rejected = 0
    for key, end_net in sorted(ends.items()):
        near = place_of_end(key) or (0.0, 0.0)
        stack = [end_net]
        while stack:
            net = stack.pop()
            if net in kept or net in rectified or net in gates or net in constants or net in new_register_nets:
                continue
            bits = new_bits.get(net, 0)
            if net in patched.constant or (bits in (0, ones) and net not in patched.driver):
                constants[net] = patched.constant.get(net, 0)
                continue
            match = None
            if bits not in (0, ones):
                options = [(net, ("net", other, inverted)) for other, inverted in candidates(net, near)[:4]]
                good = prove(options, patched, base, out) if options else []
                checked += len(options)
                rejected += len(options) - len(good)
                if not good and net == end_net:
                    options = [(net, (op, operands)) for op, operands in one_gate(net, key)]
                    good = prove(options, patched, base, out) if options else []
                    checked += len(options)
                    rejected += len(options) - len(good)
                if not good and net == end_net:
                    tree = difference(net, key)
                    good = prove([(net, tree)], patched, base, out) if tree else []
                    checked += 1 if tree else 0
                    rejected += 1 if tree and not good else 0
                if good:
                    match = good[0]
            if match and match[1][0] == "net":
                kept[net] = match[1][1:]
                continue
            if match:
                rectified[net] = match[1]
                continue
            if net in patched.free:
                raise SystemExit(f"eco_metal: {patched.free[net]} has no equal in the layout")
            if net not in patched.driver:
                constants[net] = 0
                continue
            gates.add(net)
            stack += [other for other in patched.inputs(net).values() if other is not None]
    print(f"eco_metal: {len(kept)} nets kept from the layout, {len(rectified)} ends rebuilt over layout nets "
          f"({checked} claims tried, {rejected} not proved), {len(gates)} gates of the new netlist left to map")

    # the residual module
    names, ports, inverters, layout_port = {}, [], [], {}

    def port_of(other, inverted):
        if other not in layout_port:
            layout_port[other] = f"kept_{len(ports)}"
            ports.append(("input", layout_port[other], other))
        if not inverted:
            return layout_port[other]
        if (f"{layout_port[other]}_n", layout_port[other]) not in inverters:
            inverters.append((f"{layout_port[other]}_n", layout_port[other]))
        return f"{layout_port[other]}_n"

    for net, (other, inverted) in sorted(kept.items()):
        names[net] = port_of(other, inverted)
    for net, source in sorted(new_register_nets.items()):
        names[net] = f"flop_{len(ports)}"
        ports.append(("input", names[net], source))
    flop_port = {("state", source, "QN"): names[net] for net, source in new_register_nets.items()}

    def leaf(node):
        kind, name, inverted = node
        if kind == "var":
            return f"~{flop_port[name]}" if inverted else flop_port[name]
        return port_of(name, inverted)

    rectified_body = []
    for net, tree in sorted(rectified.items()):
        names[net] = f"n_{len(names)}"
        rectified_body.append((names[net], expression_text(tree, leaf, VERILOG_OPERATORS)))
    outputs = {}
    for key, net in sorted(ends.items()):
        port = f"end_{len(outputs)}"
        outputs[port] = key
        ports.append(("output", port, key))
    body = [(wire, f"~{port}") for wire, port in inverters] + rectified_body
    for net in patched.order(list(ends.values())):
        if net not in gates:
            continue
        name, pin, cell, tree = patched.gate(net)
        wire = names.setdefault(net, f"n_{len(names)}")
        pins = {}
        for leaf in leaves(tree):
            other = cell["pins"].get(leaf)
            if other in names:
                pins[leaf] = names[other]
            elif other in constants or other is None:
                pins[leaf] = f"1'b{constants.get(other, 0)}"
            else:
                raise SystemExit(f"eco_metal: {other} at {name}.{leaf} is neither kept nor mapped")
        body.append((wire, verilog(tree, pins)))
    for port, key in outputs.items():
        net = ends[key]
        body.append((port, names[net] if net in names else f"1'b{constants.get(net, 0)}"))
    with open(out / "residual.v", "w") as text:
        text.write(f"module eco_residual ({', '.join(name for _, name, _ in ports)});\n")
        for direction, name, _ in ports:
            text.write(f"  {direction} {name};\n")
        for wire, _ in body:
            if wire not in outputs:
                text.write(f"  wire {wire};\n")
        for wire, expression in body:
            text.write(f"  assign {wire} = {expression};\n")
        text.write("endmodule\n")
    record = {
        "kept": {name: other for direction, name, other in ports if name.startswith("kept_")},
        "registers": {name: other for direction, name, other in ports if name.startswith("flop_")},
        "ends": {port: list(key) for port, key in outputs.items()},
        "added": added,
        "removed": removed,
        "changed": [list(key) for key in changed],
    }
    (out / "residual.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"eco_metal: residual logic of {len(body) - len(outputs)} expressions, {len(record['kept'])} kept inputs, "
          f"{len(record['registers'])} new registers, {len(outputs)} ends")


# stage 2: the mapped logic laid onto free spares

def read_mapped(path):
    """ports, cells and assigns of a flat netlist of the island's cells"""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    cells, assigns = [], {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire"):
            continue
        found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if found:
            assigns[unescape(found.group(1))] = found.group(2).strip()
            continue
        found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise SystemExit(f"eco_metal: cannot read '{statement[:80]}' in {path}")
        pins = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", found.group(3))}
        cells.append((unescape(found.group(2)), found.group(1), pins))
    return cells, assigns


class Patch:
    """edits of the layout's connections, kept as the layout script's commands"""

    def __init__(self, database):
        self.database = database
        self.commands = []
        self.touched = set()
        self.lost = set()
        self.nets = []

    def net(self, name):
        self.nets.append(name)
        self.commands.append(("eco_net", name))

    def connect(self, inst, pin, net):
        pins = self.database.cells[inst]["pins"]
        old = pins.get(pin)
        if old == net:
            return
        if old is not None:
            self.touched.add(old)
            self.lost.add(old)
        pins[pin] = net
        self.touched.add(net)
        self.commands.append(("eco_connect", inst, pin, net))

    def disconnect(self, inst, pin):
        pins = self.database.cells[inst]["pins"]
        old = pins.pop(pin, None)
        if old is not None:
            self.touched.add(old)
            self.commands.append(("eco_disconnect", inst, pin))

    def port(self, port, net):
        old = self.database.port_net[port]
        self.database.port_net[port] = net
        self.touched |= {old, net}
        self.lost.add(old)
        self.commands.append(("eco_port", port, net))

    def write(self, path):
        raw_names, raw_nets = self.database.raw_names, self.database.raw_nets

        def net_word(net):
            return raw_nets.get(net, net)

        with open(path, "w") as script:
            for command in self.commands:
                if command[0] == "eco_net":
                    script.write(f"eco_net {{{command[1]}}}\n")
                elif command[0] == "eco_connect":
                    script.write(f"eco_connect {{{raw_names.get(command[1], command[1])}}} {command[2]} {{{net_word(command[3])}}}\n")
                elif command[0] == "eco_disconnect":
                    script.write(f"eco_disconnect {{{raw_names.get(command[1], command[1])}}} {command[2]}\n")
                else:
                    script.write(f"eco_port {{{command[1]}}} {{{net_word(command[2])}}}\n")
            for net in sorted(self.touched):
                script.write(f"eco_touched {{{net_word(net)}}}\n")


def map_spares(args):
    out = Path(args.out)
    (out / "reports").mkdir(parents=True, exist_ok=True)
    (out / "patch.tcl").unlink(missing_ok=True)
    random.seed(1)
    library, functions, sequential, database, new, base_names, new_names = load(args)
    for table, netlist in ((base_names, database), (new_names, new)):
        for name, cell in netlist.cells.items():
            if function_of(cell["master"]) in sequential:
                table.setdefault(name, name)
    record = json.loads((Path(args.residual) / "residual.json").read_text())
    cells, assigns = read_mapped(args.mapped)
    base = Graph(database, functions, sequential, base_names)
    spares, ties = islands(database)
    if not spares:
        raise SystemExit(f"eco_metal: {args.def_file} holds no spare cells")
    free = {kind: [name for name in names if free_spare(database, name, ties)] for kind, names in spares.items()}
    instance_of = {rtl: name for name, rtl in base_names.items() if name in database.cells}

    # where each end is rewired: the logic side of its buffer chain
    heads = {}
    for port, (owner, pin) in record["ends"].items():
        if owner == "port":
            net = database.port_net[pin]
            heads[port] = chain_head(database, base, net) or ("PORT", pin)
        elif owner in record["added"]:
            heads[port] = ("FLOP", owner)
        else:
            inst = instance_of.get(owner, owner)
            net = database.cells[inst]["pins"][pin]
            heads[port] = chain_head(database, base, net) or (inst, pin)

    # Synthesis gives an end that equals a kept net or a new register a buffer of its own. The end is wired
    # to that net instead, so that no spare goes to it; hold repair adds a buffer where one is needed.
    read_nets = collections.Counter(net for _, master, pins in cells for pin, net in pins.items() if pin != "Y")
    through = set()
    for name, master, pins in cells:
        source, target = pins.get("A"), pins.get("Y")
        if KIND_OF_FUNCTION.get(function_of(master)) == "buf" and not read_nets[target] \
                and (source in record["kept"] or source in record["registers"]):
            assigns[target] = source
            through.add(name)
            layout = record["kept"].get(source) or record["registers"].get(source)
            print(f"eco_metal: {' '.join(record['ends'].get(target, [target]))} takes {layout} without a spare buffer")

    # the mapped gates as nodes, with the layout points they join
    nodes = {}
    for name, master, pins in cells:
        function = function_of(master)
        if function.startswith("TIE") or name in through:
            continue
        kind = KIND_OF_FUNCTION.get(function)
        if kind is None:
            raise SystemExit(f"eco_metal: {master} is not an island cell")
        nodes[name] = {"kind": kind, "master": master, "pins": pins}
    for port, source in record["registers"].items():
        nodes[f"flop:{source}"] = {"kind": "flop", "master": None, "pins": {"QN": port}}
    for port, (owner, pin) in record["ends"].items():
        if heads[port][0] == "FLOP":
            nodes[f"flop:{owner}"]["pins"]["D"] = port

    def resolve(net, seen=()):
        while net in assigns and net not in seen:
            seen = seen + (net,)
            net = assigns[net]
        return net

    anchors = collections.defaultdict(list)
    for port, other in record["kept"].items():
        driver = base.driver.get(other)
        if driver is None:
            driver = next(((name, pin) for name, cell in database.cells.items() for pin, net in cell["pins"].items()
                           if net == other and pin in library.outputs(cell["master"])), None)
        if driver and driver[0] in database.cells:
            anchors[port].append(centre(database, driver[0]))
    for port, head in heads.items():
        if head[0] not in ("PORT", "FLOP"):
            anchors[port].append(centre(database, head[0]))
    members = collections.defaultdict(list)
    for name, node in nodes.items():
        for pin, net in node["pins"].items():
            members[resolve(net)].append(name)
    for port in record["ends"]:
        source = resolve(port)
        if source != port:
            anchors[source] += anchors[port]

    everything = [point for points in anchors.values() for point in points]
    middle = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything)) \
        if everything else (0.0, 0.0)
    where = {name: middle for name in nodes}
    for _ in range(30):
        for name, node in nodes.items():
            points = []
            for net in map(resolve, node["pins"].values()):
                points += anchors.get(net, []) + [where[other] for other in members[net] if other != name]
            if points:
                where[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # nearest free spare of each kind within reach, flops first
    def reach_of(kind):
        return args.flop_reach if kind == "flop" and args.flop_reach is not None else args.reach

    chosen, shortage = {}, collections.Counter()
    order = sorted(nodes, key=lambda name: (nodes[name]["kind"] != "flop", -len(anchors.get(name, [])), name))
    for name in order:
        kind = nodes[name]["kind"]
        options = sorted((distance(centre(database, spare), where[name]), spare) for spare in free.get(kind, [])
                         if spare not in chosen.values())
        if not options or options[0][0] > reach_of(kind):
            shortage[kind] += 1
            continue
        chosen[name] = options[0][1]
    if shortage:
        for kind, count in sorted(shortage.items()):
            print(f"eco_metal: {count} more {kind} spares are needed within {reach_of(kind):g} um than are free there")
        raise SystemExit("eco_metal: stop: not enough spares within reach")

    # nets of the mapped logic in the layout
    patch = Patch(database)
    layout_net = {}
    for port, other in record["kept"].items():
        layout_net[port] = other
    for port, source in record["registers"].items():
        layout_net[port] = database.cells[chosen[f"flop:{source}"]]["pins"]["QN"]
    tag = re.sub(r"\W", "_", args.tag)

    def net_of(net):
        net = resolve(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net not in layout_net:
            layout_net[net] = f"eco_{tag}_{len(patch.nets)}"
            patch.net(layout_net[net])
        return layout_net[net]

    def tie(constant, point):
        kind = "tiehi" if constant == "1'b1" else "tielo"
        island = min((distance(place_of(ties, key), point), key) for key in ties if key[1] == kind)[1]
        return ties[island][0]

    def place_of(ties, key):
        net, place = ties[key]
        return place[0] / database.units, place[1] / database.units

    constants = {}
    for name, master, pins in cells:
        if function_of(master).startswith("TIE"):
            output = "H" if "H" in pins else "L" if "L" in pins else next(iter(pins))
            constants[resolve(pins[output])] = "1'b1" if function_of(master).startswith("TIEHI") else "1'b0"

    used = []
    for name in order:
        node, spare = nodes[name], chosen[name]
        point = centre(database, spare)
        for pin, net in sorted(node["pins"].items()):
            if node["kind"] == "flop" and pin == "QN":
                continue
            target = net_of(net)
            if target in constants:
                target = constants[target]
            if target in ("1'b0", "1'b1"):
                target = tie(target, point)
            patch.connect(spare, pin, target)
        used.append((node["kind"], spare, name, distance(point, where[name])))
        if node["kind"] == "flop":
            print(f"eco_metal: {name[5:]} on {spare}, {distance(point, where[name]):.1f} um from the point that its "
                  f"loads and inputs balance (reach {reach_of('flop'):g} um)")

    # ends onto the logic side of their buffer chains
    for port, head in heads.items():
        if head[0] == "FLOP":
            continue
        target = net_of(port)
        if target in constants:
            target = constants[target]
        if target in ("1'b0", "1'b1"):
            point = centre(database, head[0]) if head[0] != "PORT" else middle
            target = tie(target, point)
        if head[0] == "PORT":
            patch.port(head[1], target)
        else:
            patch.connect(head[0], head[1], target)

    # base gates left without loads keep their place, with inputs tied and outputs open
    loads = collections.defaultdict(int)
    for name, cell in database.cells.items():
        for pin, net in library.inputs(cell["master"], cell["pins"]).items():
            loads[net] += 1
    outputs_used = set(database.port_net[port] for port in database.outputs)
    dead = []
    pending = sorted(patch.lost)
    while pending:
        net = pending.pop()
        if loads.get(net) or net in outputs_used or net not in base.driver:
            continue
        name, pin = base.driver[net]
        cell = database.cells[name]
        if SPARE.match(name) or library.kind(cell["master"]) not in ("logic", "buffer", "inverter") or name in dead:
            continue
        if any(loads.get(other) for other in (cell["pins"].get(p) for p in library.outputs(cell["master"])) if other):
            continue
        dead.append(name)
        point = centre(database, name)
        lo = tie("1'b0", point)
        for input_pin, input_net in sorted(library.inputs(cell["master"], cell["pins"]).items()):
            loads[input_net] -= 1
            patch.connect(name, input_pin, lo)
            loads[lo] += 1
            pending.append(input_net)
        for output in library.outputs(cell["master"]):
            patch.disconnect(name, output)

    # the patched layout against the new netlist, end by end
    names = dict(base_names)
    for source in record["added"]:
        names[chosen[f"flop:{source}"]] = source
    patched_layout = Graph(database, functions, sequential, names)
    new_graph = Graph(new, functions, sequential, new_names)
    ones = (1 << WIDTH) - 1
    values = {}
    for source in record["added"]:
        values[("state", source, "QN")] = random_word()
    new_bits = new_graph.simulate(values, ones)
    layout_bits = patched_layout.simulate(values, ones)
    new_ends = end_points(new_graph, new_names, sequential)
    layout_ends = end_points(patched_layout, names, sequential)
    new_ends = {key: net for key, net in new_ends.items() if key[0] != "port" or key[1].split("[")[0] not in args.inserted}
    wrong = [key for key, net in new_ends.items() if key in layout_ends
             and new_bits.get(net, 0) != layout_bits.get(layout_ends[key], 0)]
    missing = [key for key in new_ends if key not in layout_ends]
    if wrong or missing:
        raise SystemExit(f"eco_metal: the patched layout differs from the new netlist at {wrong[:5]}, lacks {missing[:5]}")
    print(f"eco_metal: the patched layout equals the new netlist at all {len(new_ends)} ends over {WIDTH} random cycles")

    # report and script
    patch.write(out / "patch.tcl")
    kinds = collections.Counter(kind for kind, _, _, _ in used)
    with open(out / "reports" / "spares.rpt", "w") as report:
        report.write(f"reach {args.reach:g} um, flops {reach_of('flop'):g} um\n")
        report.write(f"islands {len({SPARE.match(name).group(1) for names in spares.values() for name in names})}\n")
        report.write("spares used by kind (used, free before, in the layout)\n")
        for kind in SPARE_FUNCTIONS:
            report.write(f"  {kind:5s} {kinds.get(kind, 0):3d} {len(free.get(kind, [])):4d} {len(spares.get(kind, [])):4d}\n")
        report.write(f"nets kept from the layout {len(record['kept'])}\n")
        report.write(f"new nets {len(patch.nets)}\n")
        report.write(f"nets touched {len(patch.touched)}\n")
        report.write(f"base gates tied off {len(dead)}\n")
        report.write(f"ends rewired {len(heads)}\n")
        report.write("\nspare, kind, mapped gate, distance from its loads and inputs (um)\n")
        for kind, spare, name, far in used:
            report.write(f"  {spare} {kind} {name} {far:.1f}\n")
        report.write("\nend, rewired at\n")
        for port, head in heads.items():
            report.write(f"  {' '.join(record['ends'][port])} {' '.join(head)}\n")
        report.write("\ntied off\n")
        for name in dead:
            report.write(f"  {name} {database.cells[name]['master']}\n")
    print(f"eco_metal: spares used {dict(kinds)}, base gates tied off {len(dead)}, nets touched {len(patch.touched)}")


# spares used and left, for the release record

def spares_left(args):
    islands_listed = [line.split()[0] for line in Path(args.base_report).read_text().splitlines()[1:] if line.strip()]
    if not islands_listed:
        raise SystemExit(f"eco_metal: {args.base_report} lists no islands")
    text = Path(args.map_report).read_text()
    counts = {}
    for found in re.finditer(r"^  (\w+)\s+(\d+)\s+(\d+)\s+(\d+)$", text, re.M):
        counts[found.group(1)] = [int(value) for value in found.group(2, 3, 4)]
    if set(counts) != set(SPARE_FUNCTIONS):
        raise SystemExit(f"eco_metal: {args.map_report} gives no used, free and total count for "
                         f"{sorted(set(SPARE_FUNCTIONS) - set(counts))}")
    found = re.search(r"^islands (\d+)$", text, re.M)
    if not found or int(found.group(1)) != len(islands_listed):
        raise SystemExit(f"eco_metal: the layout holds {found.group(1) if found else 'no count of'} islands, "
                         f"{args.base_report} lists {len(islands_listed)}")
    patch_spares = set(re.findall(r"^  (spare\d+_\w+) ", text.split("\nend, rewired at")[0], re.M))
    hold = collections.Counter()
    hold_lines = []
    for line in Path(args.hold_spares).read_text().split("\n") if args.hold_spares else []:
        if not line.strip():
            continue
        round_number, spare, kind, end, far = line.split()
        if spare in patch_spares or kind not in ("buf", "inv"):
            raise SystemExit(f"eco_metal: hold repair lists {spare} ({kind}), which the patch uses or no repair takes")
        hold[kind] += 1
        hold_lines.append(f"  {round_number:>5s} {spare:16s} {kind:4s} {float(far):6.1f}  {end}")
    with open(args.out, "w") as report:
        report.write(f"spare cells by kind on {len(islands_listed)} islands\n")
        report.write(f"  {'kind':5s} {'layout':>6s} {'free':>5s} {'patch':>5s} {'hold':>5s} {'left':>5s}\n")
        for kind in SPARE_FUNCTIONS:
            used, free, total = counts[kind]
            left = free - used - hold[kind]
            if left < 0 or total % len(islands_listed):
                raise SystemExit(f"eco_metal: {kind}: {total} in the layout on {len(islands_listed)} islands, "
                                 f"{free} free, {used} used by the patch and {hold[kind]} by hold repair")
            report.write(f"  {kind:5s} {total:6d} {free:5d} {used:5d} {hold[kind]:5d} {left:5d}\n")
        report.write("\nhold repair (round, spare, kind, distance from the end in um, end)\n")
        report.writelines(line + "\n" for line in hold_lines)
        if not hold_lines:
            report.write("  none\n")
    print(Path(args.out).read_text(), end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("liberty", help="the island's cells as one Liberty file")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("residual", help="kept nets and the logic left to map")
    command.add_argument("--def", dest="def_file", required=True, help="the routed layout with its spares")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--new", required=True, help="netlist of the patched RTL")
    command.add_argument("--base-registers", required=True)
    command.add_argument("--new-registers", required=True)
    command.add_argument("--diff", help="ends found different, one a line; without it, the signatures decide")
    command.add_argument("--inserted", nargs="*", default=[], help="outputs that layout drives and the netlist ties")
    command.add_argument("--out", required=True)
    command = commands.add_parser("map", help="the mapped logic onto free spares, as a layout script")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--base-registers", required=True)
    command.add_argument("--new-registers", required=True)
    command.add_argument("--residual", required=True, help="folder of the residual stage")
    command.add_argument("--mapped", required=True, help="the residual logic in island cells")
    command.add_argument("--reach", type=float, required=True, help="farthest spare from its gate's loads and inputs (um)")
    command.add_argument("--flop-reach", type=float, help="the same for spare flops, by default --reach")
    command.add_argument("--tag", required=True, help="prefix of new net names")
    command.add_argument("--inserted", nargs="*", default=[], help="outputs that layout drives and the netlist ties")
    command.add_argument("--out", required=True)
    command = commands.add_parser("left", help="spares used and left by kind")
    command.add_argument("--base-report", required=True, help="the base layout's island report")
    command.add_argument("--map-report", required=True, help="the map step's spare report")
    command.add_argument("--hold-spares", help="spares taken by hold repair, one a line")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "liberty":
        write_spare_liberty(args.liberty, args.out)
    elif args.command == "residual":
        residual(args)
    elif args.command == "left":
        spares_left(args)
    else:
        map_spares(args)


if __name__ == "__main__":
    main()
