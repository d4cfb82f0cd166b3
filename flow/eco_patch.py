#!/usr/bin/env python3
"""Functional patch of a routed lane: the changed registers' cones of a new netlist, laid into the old database."""

import argparse
import collections
import re
import sys
from pathlib import Path

import settings
from eco_cut import register_table, split_point

SIZE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
GROUP_PIN = re.compile(r"^([A-Z]+)(\d+)$")
SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MAJ", "MAJI", "FA", "HA")
SUM_OF_PRODUCTS = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SCAN_PINS = ("SI", "SE")
PORT_BUFFERS = ("scan_out_buf", "scan_en_port_buffer", "test_mode_port_buffer")


def function_of(master):
    """NAND2x1_ASAP7_75t_R -> NAND2"""
    return SIZE.sub("", FLAVOUR.sub("", master))


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def mean(points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


class Library:
    def __init__(self, lef_files):
        self.pins = {}
        self.classes = {}
        self.sizes = {}
        for path in lef_files:
            self.read(path)

    def read(self, path):
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
                self.classes[macro] = ""
            elif macro and words[0] == "CLASS" and pin is None:
                self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                self.pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                self.pins[macro][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                self.pins[macro][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None

    def outputs(self, master):
        return [pin for pin, data in self.pins[master].items() if data["direction"] == "OUTPUT"]

    def is_signal(self, master, pin):
        data = self.pins[master].get(pin)
        return data is not None and data["use"] not in ("POWER", "GROUND")

    def inputs(self, master, pins):
        """{pin: net} of the signal inputs among pins"""
        outputs = self.outputs(master)
        return {p: n for p, n in pins.items() if self.is_signal(master, p) and p not in outputs}

    def area(self, master):
        width, height = self.sizes[master]
        return width * height * 1e6

    def kind(self, master):
        lef_class = self.classes.get(master, "")
        if lef_class.startswith("BLOCK"):
            return "macro"
        name = function_of(master)
        if name.startswith(PHYSICAL) or "WELLTAP" in lef_class or "SPACER" in lef_class:
            return "physical"
        if name.startswith(SEQUENTIAL):
            return "sequential"
        if name.startswith("BUF"):
            return "buffer"
        if name.startswith("INV"):
            return "inverter"
        if name.startswith("TIE"):
            return "tie"
        return "logic"


class Netlist:
    def __init__(self, library):
        self.library = library
        self.cells = {}            # name -> {"master", "pins": {pin: net}, "place"}
        self.inputs = set()
        self.outputs = set()
        self.port_net = {}
        self.raw_names = {}
        self.raw_nets = {}
        self.rows = []

    def drivers_and_loads(self):
        drivers = {}
        loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            master = cell["master"]
            outputs = set(self.library.outputs(master))
            for pin, net in cell["pins"].items():
                if not self.library.is_signal(master, pin):
                    continue
                if pin in outputs:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        for port in self.inputs:
            drivers.setdefault(self.port_net[port], ("PORT", port))
        return drivers, loads

    def registers(self, names):
        """RTL name -> instance"""
        return {names[c]: c for c, cell in self.cells.items() if self.library.kind(cell["master"]) == "sequential"}


def signal(text):
    match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?$", text.strip())
    if not match:
        raise SystemExit(f"eco_patch: cannot read the connection '{text}'")
    return unescape(match.group(1)) + (match.group(2) or "")


def port_bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(high) >= int(low) else -1
    return [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]


def read_verilog(path, library):
    netlist = Netlist(library)
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        kind = statement.split(None, 1)[0]
        if kind in ("input", "output", "wire", "inout"):
            _, _, high, low, names = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S).groups()
            for name in names.split(","):
                for bit in port_bits(unescape(name), high, low):
                    if kind == "input":
                        netlist.inputs.add(bit)
                    elif kind == "output":
                        netlist.outputs.add(bit)
                    if kind in ("input", "output"):
                        netlist.port_net[bit] = bit
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_patch: cannot read '{statement[:80]}' in {path}")
        master, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            value = value.strip()
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
                for index, part in enumerate(parts):
                    if part:
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = signal(part)
            elif value:
                pins[pin] = signal(value)
        netlist.cells[unescape(name)] = {"master": master, "pins": pins, "place": None}
    return netlist


def read_def(path, library):
    netlist = Netlist(library)
    sections = {"COMPONENTS": "components", "NETS": "nets", "PINS": "pins"}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        keyword = stripped.split(" ", 1)[0]
        if keyword == "ROW":
            words = stripped.split()
            netlist.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            continue
        if keyword in sections and stripped != keyword:
            section = sections[keyword]
            continue
        if keyword == "END" and stripped != keyword:
            section = None
            statement = ""
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if not words or words[0] != "-":
            continue
        if section == "components":
            raw, master = words[1], words[2]
            name = unescape(raw)
            place = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    index = words.index(status)
                    place = (int(words[index + 2]), int(words[index + 3]))
            netlist.cells[name] = {"master": master, "pins": {}, "place": place}
            netlist.raw_names[name] = raw
        elif section == "pins":
            text = " ".join(words)
            if "+ USE POWER" in text or "+ USE GROUND" in text:
                continue
            port = unescape(words[1])
            direction = words[words.index("DIRECTION") + 1]
            (netlist.inputs if direction == "INPUT" else netlist.outputs).add(port)
            netlist.port_net[port] = unescape(words[words.index("NET") + 1])
        else:
            net = unescape(words[1])
            netlist.raw_nets[net] = words[1]
            text = " ".join(words[2:]).split(" + ")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if inst != "PIN":
                    netlist.cells[unescape(inst)]["pins"][pin] = net
    return netlist


class Structure:
    """net numbers by function, shared between netlists"""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def canonical_inputs(self, function, values):
        """values: {pin: number}; pins that may swap are sorted"""
        if function.startswith(SYMMETRIC) and all(len(pin) <= 2 for pin in values):
            return (tuple(sorted(values.values())),)
        groups = collections.defaultdict(list)
        single = []
        for pin, value in values.items():
            match = GROUP_PIN.match(pin)
            if match:
                groups[match.group(1)].append(value)
            else:
                single.append((pin, value))
        grouped = {letter: tuple(sorted(items)) for letter, items in groups.items()}
        if SUM_OF_PRODUCTS.match(function):
            return (tuple(sorted(grouped.values(), key=lambda item: (len(item), item))), tuple(sorted(single)))
        return (tuple(sorted(grouped.items())), tuple(sorted(single)))

    def number_nets(self, netlist, register_names):
        """register_names: register instance -> RTL name"""
        library = netlist.library
        drivers, loads = netlist.drivers_and_loads()
        numbers = {}
        for port in netlist.inputs:
            numbers[netlist.port_net[port]] = self.number(("port", port))

        pending = []
        for net, (name, pin) in drivers.items():
            if name == "PORT" or net in numbers:
                continue
            master = netlist.cells[name]["master"]
            kind = library.kind(master)
            if kind in ("sequential", "macro"):
                numbers[net] = self.number(("state", register_names.get(name, name), pin))
            elif kind == "tie":
                numbers[net] = self.number(("constant", function_of(master)))
            else:
                pending.append(net)

        inverted = {}
        for start in pending:
            stack = [(start, False)]
            entered = set()
            while stack:
                net, ready = stack.pop()
                if net in numbers:
                    continue
                name, pin = drivers[net]
                master = netlist.cells[name]["master"]
                inputs = library.inputs(master, netlist.cells[name]["pins"])
                if not ready:
                    if net in entered:
                        raise SystemExit(f"eco_patch: loop through {net}")
                    entered.add(net)
                    stack.append((net, True))
                    for other in inputs.values():
                        if other in numbers:
                            continue
                        if other not in drivers:
                            numbers[other] = self.number(("undriven", other))
                        else:
                            stack.append((other, False))
                    continue
                kind = library.kind(master)
                if kind == "buffer":
                    numbers[net] = numbers[inputs["A"]]
                elif kind == "inverter":
                    source = numbers[inputs["A"]]
                    if source in inverted:
                        numbers[net] = inverted[source]
                    else:
                        numbers[net] = self.number(("INV", source))
                        inverted[numbers[net]] = source
                else:
                    function = function_of(master)
                    values = {p: numbers[n] for p, n in inputs.items()}
                    numbers[net] = self.number((function, pin, self.canonical_inputs(function, values)))
        return numbers, drivers, loads


def endpoints(netlist, numbers, register_names):
    """(register, macro or "port", pin) -> net number, scan pins aside"""
    library = netlist.library
    ends = {}
    for name, cell in netlist.cells.items():
        master = cell["master"]
        if library.kind(master) not in ("sequential", "macro"):
            continue
        for pin, net in library.inputs(master, cell["pins"]).items():
            if pin not in SCAN_PINS:
                ends[(register_names.get(name, name), pin)] = numbers.get(net)
    for port in netlist.outputs:
        ends[("port", port)] = numbers.get(netlist.port_net[port])
    return ends


def differing_points(path, old_names, new_ends):
    changed = set()
    for point in Path(path).read_text().split():
        owner, pin = split_point(point)
        if owner == "port":
            changed.add(("port", pin))
            continue
        key = (old_names.get(owner, owner), pin)
        if key not in new_ends:
            raise SystemExit(f"eco_patch: the comparison names {point}, which the new netlist lacks")
        changed.add(key)
    return sorted(changed)


class Cones:
    """copies of the new netlist's cones, ending on nets the database has"""

    def __init__(self, new, numbers, drivers, names, added_registers, base_nets):
        self.new = new
        self.numbers = numbers
        self.drivers = drivers
        self.names = names
        self.added_registers = added_registers
        self.base_nets = base_nets     # number -> database nets, the best first
        self.cells = {}                # copy -> {"master", "pins", "source"}
        self.nets = set()
        self.to_base = {}
        self.copies = {}
        self.count = 0

    def net_name(self, prefix="eco_net"):
        self.count += 1
        name = f"{prefix}_{self.count}"
        self.nets.add(name)
        return name

    def base_net(self, net):
        """database net for a net of the new netlist, copying its cone where needed"""
        library = self.new.library
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.to_base:
                stack.pop()
                continue
            number = self.numbers.get(current)
            if number in self.base_nets:
                self.to_base[current] = self.base_nets[number][0]
                stack.pop()
                continue
            if current not in self.drivers:
                raise SystemExit(f"eco_patch: {current} has no driver in the new netlist")
            name, pin = self.drivers[current]
            if name == "PORT":
                raise SystemExit(f"eco_patch: port {pin} has no net in the database")
            cell = self.new.cells[name]
            if library.kind(cell["master"]) in ("sequential", "macro"):
                if self.names.get(name, name) not in self.added_registers:
                    raise SystemExit(f"eco_patch: {name}/{pin} is not in the database")
                self.to_base[current] = self.net_name("eco_q")
                stack.pop()
                continue
            inputs = library.inputs(cell["master"], cell["pins"])
            missing = [n for n in inputs.values() if n not in self.to_base]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            # one copy of a cell with two outputs
            if name not in self.copies:
                hierarchy = name.rpartition(".")[0]
                number = len(self.cells) + 1
                copy = f"{hierarchy}.eco_{number}" if hierarchy else f"eco_{number}"
                pins = {p: self.to_base[n] for p, n in inputs.items()}
                self.cells[copy] = {"master": cell["master"], "pins": pins, "source": name}
                self.copies[name] = copy
            output = self.net_name()
            self.cells[self.copies[name]]["pins"][pin] = output
            self.to_base[current] = output
        return self.to_base[net]


class Edit:
    """the database as it is patched, with connections by cell and pin and their drivers and loads"""

    def __init__(self, database, cones, scan_out_port):
        self.library = library = database.library
        self.base = database.cells
        self.pins_of = {name: dict(cell["pins"]) for name, cell in self.base.items()}
        self.masters = {name: cell["master"] for name, cell in self.base.items()}
        self.places = {name: cell["place"] for name, cell in self.base.items()}
        for name, cell in cones.cells.items():
            self.pins_of[name] = dict(cell["pins"])
            self.masters[name] = cell["master"]
        self.removed = set()
        self.disconnected = []     # (cell, pin, net)
        self.connected = []        # (cell, pin, net)
        self.port_rewires = []     # (port, net)
        self.loads_of = collections.defaultdict(set)
        self.driver_of = {}
        for name, pins in self.pins_of.items():
            master = self.masters[name]
            outputs = library.outputs(master)
            for p, n in pins.items():
                if not library.is_signal(master, p):
                    continue
                if p in outputs:
                    self.driver_of[n] = (name, p)
                else:
                    self.loads_of[n].add((name, p))
        self.port_of_net = collections.defaultdict(set)
        for port in database.outputs:
            self.port_of_net[database.port_net[port]].add(port)
        for port in database.inputs:
            self.driver_of.setdefault(database.port_net[port], ("PORT", port))
        self.scan_outputs = {database.port_net[port]: port for port in database.outputs
                             if port.startswith(scan_out_port + "[")}

    def kind(self, name):
        return self.library.kind(self.masters[name])

    def connect(self, name, pin, net):
        old_net = self.pins_of[name].get(pin)
        if old_net is not None:
            self.loads_of[old_net].discard((name, pin))
            self.disconnected.append((name, pin, old_net))
        self.pins_of[name][pin] = net
        self.loads_of[net].add((name, pin))
        self.connected.append((name, pin, net))

    def scan_successors(self, net):
        """(load on net, SI pin's cell or ("PORT", scan out)) reached through buffers and inverters"""
        found = []
        for first in sorted(self.loads_of[net]):
            stack = [first]
            while stack:
                name, pin = stack.pop()
                if name in self.removed:
                    continue
                if pin == "SI":
                    found.append((first, name))
                elif self.kind(name) in ("buffer", "inverter"):
                    output = self.pins_of[name]["Y"]
                    if output in self.scan_outputs:
                        found.append((first, ("PORT", self.scan_outputs[output])))
                    stack.extend(sorted(self.loads_of[output]))
        return found

    def remove_register(self, name):
        si = self.pins_of[name].get("SI")
        successors = self.scan_successors(self.pins_of[name]["QN"])
        if successors and si is None:
            raise SystemExit(f"eco_patch: {name} leads a scan chain on but has no SI")
        for (load, pin), _ in successors:
            self.connect(load, pin, si)
        for pin, net in list(self.pins_of[name].items()):
            self.loads_of[net].discard((name, pin))
        self.removed.add(name)

    def chain_from(self, port_net, port):
        chain = []
        net = port_net
        while True:
            successors = self.scan_successors(net)
            if len(successors) != 1:
                raise SystemExit(f"eco_patch: the chain from {port} forks or ends after {len(chain)} flops")
            successor = successors[0][1]
            if successor[0] == "PORT":
                return chain, successor[1]
            chain.append(successor)
            net = self.pins_of[successor]["QN"]

    def dead(self, name):
        """drives nothing once the ends are rewired"""
        master = self.masters[name]
        if self.library.kind(master) not in ("logic", "buffer", "inverter", "tie") or name.startswith(PORT_BUFFERS):
            return False
        for p in self.library.outputs(master):
            net = self.pins_of[name].get(p)
            if net is not None and (self.loads_of[net] or self.port_of_net.get(net)):
                return False
        return True

    def remove_dead(self, created):
        worklist = [net for _, _, net in self.disconnected]
        for name in self.removed:
            worklist.extend(self.base[name]["pins"].values())
        while worklist:
            driver = self.driver_of.get(worklist.pop())
            if not driver or driver[0] == "PORT" or driver[0] in self.removed or driver[0] in created:
                continue
            name = driver[0]
            if name not in self.base or not self.dead(name):
                continue
            self.removed.add(name)
            for p, n in self.pins_of[name].items():
                if (name, p) in self.loads_of[n]:
                    self.loads_of[n].discard((name, p))
                    worklist.append(n)

    def netlist(self, database):
        patched = Netlist(self.library)
        patched.port_net = dict(database.port_net)
        patched.inputs = set(database.inputs)
        patched.outputs = set(database.outputs)
        for name, pins in self.pins_of.items():
            if name not in self.removed:
                patched.cells[name] = {"master": self.masters[name], "pins": pins, "place": self.places.get(name)}
        for port, net in self.port_rewires:
            patched.port_net[port] = net
        return patched


def net_order(database, numbers, drivers):
    """number -> database nets, those nearest the source first"""
    library = database.library

    def depth(net):
        steps = 0
        while net in drivers and steps < 50:
            name, _ = drivers[net]
            if name == "PORT" or library.kind(database.cells[name]["master"]) != "buffer":
                break
            net = database.cells[name]["pins"]["A"]
            steps += 1
        return steps

    port_nets = {database.port_net[port] for port in database.inputs | database.outputs}
    by_number = collections.defaultdict(list)
    for net, number in numbers.items():
        if net in drivers:
            by_number[number].append(net)
    for nets in by_number.values():
        nets.sort(key=lambda net: (net in port_nets, depth(net), net))
    return by_number


def first_guesses(edit, moving, new_nets):
    """mean place of each moving cell's neighbours, and the neighbours"""
    neighbours = collections.defaultdict(list)
    for name in moving:
        for p, n in edit.pins_of[name].items():
            if p in SCAN_PINS or p == "CLK":
                continue
            members = [d for d in [edit.driver_of.get(n)] if d and d[0] != "PORT"]
            if n in new_nets:
                members += list(edit.loads_of[n])
            neighbours[name] += [other for other, _ in members if other != name]
    fixed = {name: edit.places[name] for name in edit.base
             if edit.places[name] is not None and name not in edit.removed}
    guesses = {}
    for name in moving:
        anchors = [fixed[other] for other in neighbours[name] if other in fixed]
        if anchors:
            guesses[name] = mean(anchors)
    for _ in range(30):
        for name in moving:
            points = [fixed[o] if o in fixed else guesses.get(o) for o in neighbours[name]]
            points = [p for p in points if p is not None]
            if points:
                guesses[name] = mean(points)
    for name in moving:
        if name not in guesses:
            raise SystemExit(f"eco_patch: {name} joins nothing that is placed")
    return neighbours, fixed, guesses


def free_room(edit, rows, row_height, size, density):
    """bin -> area left under the density limit"""
    room = collections.defaultdict(float)
    for x, y, count, step in rows:
        start, end = x, x + count * step
        for column in range(start // size, (end - 1) // size + 1):
            width = min(end, (column + 1) * size) - max(start, column * size)
            room[(column, y // size)] += width * row_height * density
    for name, cell in edit.base.items():
        if cell["place"] is None or name in edit.removed or function_of(cell["master"]).startswith(("FILLER", "DECAP")):
            continue
        x, y = cell["place"]
        room[(x // size, y // size)] -= edit.library.area(cell["master"])
    return room


def place(edit, moving, new_nets, rows, density):
    """one cell at a time, the best anchored first, to the nearest bin with room near its neighbours"""
    neighbours, fixed, guesses = first_guesses(edit, moving, new_nets)
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    size = 12 * row_height
    room = free_room(edit, rows, row_height, size, density)
    placed = {}

    def anchor(other):
        return fixed[other] if other in fixed else placed.get(other)

    remaining = set(moving)
    while remaining:
        name = max(remaining, key=lambda item: (sum(anchor(o) is not None for o in neighbours[item]), item))
        remaining.discard(name)
        points = [anchor(o) for o in neighbours[name] if anchor(o) is not None]
        x, y = mean(points) if points else guesses[name]
        need = edit.library.area(edit.masters[name])
        home = (int(x) // size, int(y) // size)
        best = None
        for reach in range(40):
            ring = [(home[0] + dx, home[1] + dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                    if max(abs(dx), abs(dy)) == reach]
            fits = [key for key in ring if room.get(key, 0) >= need]
            if fits:
                best = min(fits, key=lambda key: (abs((key[0] + 0.5) * size - x) + abs((key[1] + 0.5) * size - y), key))
                break
        if best is None:
            raise SystemExit(f"eco_patch: no room for {name} near {x / 1000:.1f} {y / 1000:.1f} um")
        room[best] -= need
        placed[name] = (int(min(max(x, best[0] * size), (best[0] + 1) * size - 1)),
                        int(min(max(y, best[1] * size), (best[1] + 1) * size - 1)))
        edit.places[name] = placed[name]


def add_scan_flops(edit, new, change, register_outputs, scan_map):
    for source in change.added:
        name = change.new_registers[source]
        master = new.cells[name]["master"]
        base, _, flavour = master.partition("_")
        if base not in scan_map:
            raise SystemExit(f"eco_patch: {master} of {name} has no scan twin")
        edit.masters[name] = f"{scan_map[base]}_{flavour}"
        edit.pins_of[name] = {"QN": register_outputs[source]}
        edit.driver_of[register_outputs[source]] = (name, "QN")
        edit.places[name] = None


def rewire_ends(edit, rewired, database, base_name):
    for (owner, pin), net in rewired.items():
        if owner != "port":
            edit.connect(base_name.get(owner, owner), pin, net)
            continue
        driver = edit.driver_of.get(database.port_net[pin])
        if driver and driver[0] != "PORT" and edit.kind(driver[0]) == "buffer":
            edit.connect(driver[0], "A", net)
        else:
            edit.port_rewires.append((pin, net))


def join_chains(edit, change, register_outputs, clocks, base_numbers, chains, scan_max):
    """each new flop takes the clock and scan enable of the nearest flop on its clock, and goes ahead of it"""
    chain_of = {flop: index for index, (chain, _) in chains.items() for flop in chain}
    lengths = {index: len(chain) for index, (chain, _) in chains.items()}
    pins_of = edit.pins_of
    flops = [name for name in edit.base if name not in edit.removed and edit.kind(name) == "sequential"
             and "SI" in pins_of[name]]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    for source in change.added:
        name = change.new_registers[source]
        candidates = sorted((distance(edit.places[name], edit.places[flop]), flop) for flop in flops
                            if base_numbers.get(pins_of[flop]["CLK"]) == clocks[source]
                            and chain_of.get(flop) is not None and lengths[chain_of[flop]] < scan_max)
        if not candidates:
            raise SystemExit(f"eco_patch: no flop with a chain place near {name}")
        neighbour = candidates[0][1]
        for pin in ("CLK", "SE"):
            pins_of[name][pin] = pins_of[neighbour][pin]
            edit.loads_of[pins_of[name][pin]].add((name, pin))
            edit.connected.append((name, pin, pins_of[name][pin]))
        edit.connected.append((name, "SI", pins_of[neighbour]["SI"]))
        edit.loads_of[pins_of[neighbour]["SI"]].add((name, "SI"))
        pins_of[name]["SI"] = pins_of[neighbour]["SI"]
        edit.connect(neighbour, "SI", register_outputs[source])
        index = chain_of[neighbour]
        chain = chains[index][0]
        chain.insert(chain.index(neighbour), name)
        chain_of[name] = index
        lengths[index] += 1
    return chain_of


def check_patch(edit, database, structure, base_numbers, old_names, new_ends, change):
    """the new netlist's function at changed ends and new registers, the old one's elsewhere, every load driven"""
    names = dict(old_names)
    for source in change.added:
        names[change.new_registers[source]] = source
    patched = edit.netlist(database)
    numbers, drivers, loads = structure.number_nets(patched, names)
    patched_ends = endpoints(patched, numbers, names)
    base_ends = endpoints(database, base_numbers, old_names)
    wrong = []
    for key, number in new_ends.items():
        if key[1] == "CLK":
            continue
        want = number if key in change.changed or key[0] in change.added else base_ends.get(key)
        if want is None or patched_ends.get(key) != want:
            wrong.append(key)
    undriven = sorted(net for net, items in loads.items() if items and net not in drivers)
    if wrong or undriven:
        raise SystemExit(f"eco_patch: the patched database differs from the new netlist at {wrong[:5]}, "
                         f"undriven {undriven[:5]}")


def group(name):
    return re.sub(r"\[\d+\]", "", name)


def write_counts(report, title, counts):
    report.write(f"{title}\n")
    for name, count in counts:
        report.write(f"  {count:5d} {name}\n")


def write_report(path, edit, cones, change, figures, chain_of, max_share):
    added, gone = figures["added"], figures["gone"]
    changed, new_registers = change.changed, change.new_registers
    masters = edit.masters
    with open(path, "w") as report:
        report.write(f"cells added {len(added)}\ncells removed {len(gone)}\nnets touched {len(figures['touched'])}\n")
        report.write(f"lane cells {figures['lane']}\npatch share {figures['share']:.2f}% (limit {max_share}%)\n")
        report.write("\n")
        write_counts(report, "changed ends by group",
                     sorted(collections.Counter(f"{group(owner)} {group(pin)}" for owner, pin in changed).items()))
        write_counts(report, "new registers by group",
                     sorted(collections.Counter(group(source) for source in change.added).items()))
        write_counts(report, "added cells by master",
                     collections.Counter(function_of(masters[name]) for name in added).most_common())
        write_counts(report, "removed cells by master",
                     collections.Counter(function_of(masters[name]) for name in gone).most_common())
        report.write(f"\nchanged ends {len(changed)}\n")
        for owner, pin in changed:
            report.write(f"  {owner} {pin}\n")
        report.write(f"new registers {len(change.added)}\n")
        for source in change.added:
            report.write(f"  {new_registers[source]} chain {chain_of[new_registers[source]]}\n")
        report.write(f"removed registers {len(change.removed)}\n")
        for source in change.removed:
            report.write(f"  {change.old_registers[source]}\n")
        report.write("\nadded cell, master, copied from\n")
        for name in sorted(cones.cells):
            report.write(f"  {name} {cones.cells[name]['master']} {cones.cells[name]['source']}\n")
        report.write("\nremoved cell, master\n")
        for name in gone:
            report.write(f"  {name} {edit.base[name]['master']}\n")


def write_chains(path, chains):
    with open(path, "w") as report:
        report.write("chain clock length first last\n")
        for index in sorted(chains):
            chain, _ = chains[index]
            report.write(f"{index:2d} core_clk    {len(chain)} {escape(chain[0])} {escape(chain[-1])}\n")


def write_script(path, edit, database, cones, added, gone, touched_nets):
    """edits for the layout session, as eco_net, eco_cell, eco_remove, eco_connect, eco_port and eco_touched"""
    def raw(name):
        return database.raw_names.get(name, escape(name))

    def raw_net(name):
        return database.raw_nets.get(name, name)

    final = {(cell, pin): net for cell, pin, net in edit.connected}
    for cell in added:
        for pin, net in edit.pins_of[cell].items():
            final[(cell, pin)] = net
    with open(path, "w") as script:
        for net in sorted(cones.nets):
            script.write(f"eco_net {{{net}}}\n")
        for name in added:
            x, y = edit.places[name]
            script.write(f"eco_cell {{{raw(name)}}} {edit.masters[name]} {x} {y}\n")
        for name in gone:
            script.write(f"eco_remove {{{raw(name)}}}\n")
        for (cell, pin), net in sorted(final.items()):
            if cell not in edit.removed and edit.pins_of[cell].get(pin) == net:
                script.write(f"eco_connect {{{raw(cell)}}} {pin} {{{raw_net(net)}}}\n")
        for port, net in edit.port_rewires:
            script.write(f"eco_port {{{escape(port)}}} {{{raw_net(net)}}}\n")
        for net in touched_nets:
            script.write(f"eco_touched {{{raw_net(net)}}}\n")


def write_frozen_except(path, database, gone, change):
    dropped = {change.old_registers[source] for source in change.removed}
    with open(path, "w") as table:
        table.write("except = [\n")
        for name in gone:
            reason = "register that the new RTL drops" if name in dropped \
                else "drove only the replaced next-state logic"
            table.write(f"    '{database.raw_names.get(name, escape(name))}',  # {reason}\n")
        table.write("]\n")


class Change:
    """registers and ends the new netlist changes, by RTL name"""

    def __init__(self, old, new, old_names, new_names, diff, new_ends):
        self.old_registers = old.registers(old_names)
        self.new_registers = new.registers(new_names)
        self.added = sorted(set(self.new_registers) - set(self.old_registers))
        self.removed = sorted(set(self.old_registers) - set(self.new_registers))
        self.changed = differing_points(diff, old_names, new_ends)
        for owner, pin in self.changed:
            if pin in ("CLK", "GCLK") or (owner, pin) == ("port", "core_clk"):
                raise SystemExit(f"eco_patch: the clock of {owner} changed; a clock change needs a new layout")
        others = [key for key in self.changed if key[0] not in self.old_registers and key[0] != "port"]
        if others:
            print(f"eco_patch: macro or clock-gate pins change: {others[:5]}")
        print(f"eco_patch: {len(self.changed)} changed ends, {len(self.added)} new and "
              f"{len(self.removed)} removed registers")

    def base_name(self):
        """RTL name -> instance in the patched database"""
        names = dict(self.old_registers)
        names.update((source, self.new_registers[source]) for source in self.added)
        return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the database was laid out from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--diff", required=True, help="points found different, one a line")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--max-share", type=float, required=True, help="largest patch, in percent of the cells")
    parser.add_argument("--density", type=float, required=True, help="highest share of a bin's rows that cells fill")
    parser.add_argument("--out", required=True)
    patch(parser.parse_args())


def patch(args):
    out = Path(args.out)
    (out / "reports").mkdir(parents=True, exist_ok=True)
    for stale in ("patch.tcl", "frozen_except.toml"):
        (out / stale).unlink(missing_ok=True)

    config = settings.read(args.settings)
    scan_map = dict(zip(*[iter(config["SCAN_FLOP_MAP"].split())] * 2))
    scan_max = int(config["SCAN_MAX_LENGTH"])

    library = Library(args.lef)
    old = read_verilog(args.old, library)
    new = read_verilog(args.new, library)
    database = read_def(args.def_file, library)
    old_names = register_table(args.old_registers)
    new_names = register_table(args.new_registers)
    for table, netlist in ((old_names, old), (new_names, new)):
        for cell in netlist.cells:
            if library.kind(netlist.cells[cell]["master"]) == "sequential":
                table.setdefault(cell, cell)

    structure = Structure()
    new_numbers, new_drivers, _ = structure.number_nets(new, new_names)
    base_numbers, base_drivers, _ = structure.number_nets(database, old_names)
    print(f"eco_patch: {len(structure.table)} functions over the old, new and routed netlists")

    new_ends = endpoints(new, new_numbers, new_names)
    change = Change(old, new, old_names, new_names, args.diff, new_ends)
    new_registers = change.new_registers

    # cones
    cones = Cones(new, new_numbers, new_drivers, new_names, change.added,
                  net_order(database, base_numbers, base_drivers))
    rewired = {}
    for owner, pin in change.changed:
        net = new.port_net[pin] if owner == "port" else new.cells[new_registers.get(owner, owner)]["pins"][pin]
        rewired[(owner, pin)] = cones.base_net(net)
    for source in change.added:
        cell = new.cells[new_registers[source]]
        for pin, net in library.inputs(cell["master"], cell["pins"]).items():
            if pin != "CLK":
                rewired[(source, pin)] = cones.base_net(net)
    register_outputs = {}
    for source in change.added:
        qn = new.cells[new_registers[source]]["pins"].get("QN")
        if qn not in cones.to_base:
            cones.to_base[qn] = cones.net_name()
        register_outputs[source] = cones.to_base[qn]

    # edits
    edit = Edit(database, cones, config["SCAN_OUT_PORT"])
    add_scan_flops(edit, new, change, register_outputs, scan_map)
    rewire_ends(edit, rewired, database, change.base_name())
    for source in change.removed:
        edit.remove_register(change.old_registers[source])
    chains = {}
    for port in sorted(database.inputs):
        if port.startswith(config["SCAN_IN_PORT"] + "["):
            chains[int(port.split("[")[1].rstrip("]"))] = edit.chain_from(database.port_net[port], port)
    moving = list(cones.cells) + [new_registers[source] for source in change.added]
    place(edit, moving, cones.nets, database.rows, args.density)
    clocks = {source: new_numbers[new.cells[new_registers[source]]["pins"]["CLK"]] for source in change.added}
    chain_of = join_chains(edit, change, register_outputs, clocks, base_numbers, chains, scan_max)
    edit.remove_dead(cones.cells)
    check_patch(edit, database, structure, base_numbers, old_names, new_ends, change)

    # figures
    lane = sum(library.kind(cell["master"]) != "physical" for cell in database.cells.values())
    added = sorted(cones.cells) + sorted(new_registers[source] for source in change.added)
    gone = sorted(edit.removed)
    share = 100.0 * (len(added) + len(gone)) / lane
    touched = sorted({net for _, _, net in edit.connected} | {net for _, _, net in edit.disconnected}
                     | {n for name in gone for n in database.cells[name]["pins"].values()}
                     | {net for _, net in edit.port_rewires})
    figures = {"added": added, "gone": gone, "lane": lane, "share": share, "touched": touched}
    write_report(out / "reports" / "patch.rpt", edit, cones, change, figures, chain_of, args.max_share)
    write_chains(out / "reports" / "scan_chains.rpt", chains)
    print(f"eco_patch: cells added {len(added)}, removed {len(gone)}, of {lane} "
          f"({share:.2f}%), nets touched {len(touched)}")
    if share > args.max_share:
        sys.exit(f"eco_patch: the patch takes {share:.2f}% of the lane's cells, over {args.max_share}%: "
                 "stop, and lay the lane out again")
    write_script(out / "patch.tcl", edit, database, cones, added, gone, touched)
    write_frozen_except(out / "frozen_except.toml", database, gone, change)


if __name__ == "__main__":
    main()
