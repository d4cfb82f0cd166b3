#!/usr/bin/env python3
"""Functional patch of a routed lane: the changed registers' cones of a new netlist, laid into the old database."""

import argparse
import collections
import re
import sys
from pathlib import Path

import settings
from eco_cut import split_point

SIZE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
GROUP_PIN = re.compile(r"^([A-Z]+)(\d+)$")
SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MAJ", "MAJI", "FA", "HA")
SUM_OF_PRODUCTS = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SCAN_PINS = ("SI", "SE")


def function_of(master):
    """Cell function without flavour and drive, NAND2x1_ASAP7_75t_R -> NAND2."""
    return SIZE.sub("", FLAVOUR.sub("", master))


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    """Database spelling of a netlist name."""
    return re.sub(r"([\[\]])", r"\\\1", name)


# libraries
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

    def kind(self, master):
        if self.classes.get(master, "").startswith("BLOCK"):
            return "macro"
        name = function_of(master)
        if name.startswith(PHYSICAL) or "WELLTAP" in self.classes.get(master, "") \
                or "SPACER" in self.classes.get(master, ""):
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


# netlists, from the synthesized flat Verilog or the database's DEF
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


def signal(text):
    """net name of a connection: an escaped or plain name, with any bit select"""
    match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?$", text.strip())
    if not match:
        raise SystemExit(f"eco_patch: cannot read the connection '{text}'")
    return unescape(match.group(1)) + (match.group(2) or "")


def read_verilog(path, library):
    netlist = Netlist(library)
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = unescape(name)
                if high is None:
                    bits = [name]
                else:
                    step = 1 if int(high) >= int(low) else -1
                    bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
                for bit in bits:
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
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("ROW "):
            words = stripped.split()
            netlist.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            continue
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("PINS "):
            section = "pins"
            continue
        if stripped.startswith("END "):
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
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in words:
                    index = words.index(keyword)
                    place = (int(words[index + 2]), int(words[index + 3]))
            netlist.cells[name] = {"master": master, "pins": {}, "place": place}
            netlist.raw_names[name] = raw
        elif section == "pins":
            port = unescape(words[1])
            if "+ USE POWER" in " ".join(words) or "+ USE GROUND" in " ".join(words):
                continue
            direction = words[words.index("DIRECTION") + 1]
            net = unescape(words[words.index("NET") + 1])
            (netlist.inputs if direction == "INPUT" else netlist.outputs).add(port)
            netlist.port_net[port] = net
        elif section == "nets":
            net = unescape(words[1])
            netlist.raw_nets[net] = words[1]
            text = " ".join(words[2:]).split(" + ")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if inst == "PIN":
                    continue
                netlist.cells[unescape(inst)]["pins"][pin] = net
    return netlist


# structure: every net gets the number of its function, shared between netlists
class Structure:
    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def canonical_inputs(self, function, values):
        """values: {pin: number}; pins that may swap are sorted."""
        groups = collections.defaultdict(list)
        if function.startswith(SYMMETRIC) and all(len(pin) <= 2 for pin in values):
            return (tuple(sorted(values.values())),)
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
        """Numbers each net; register_names maps a register instance to its name in the RTL."""
        library = netlist.library
        drivers, loads = netlist.drivers_and_loads()
        numbers = {}
        for port in netlist.inputs:
            numbers[netlist.port_net[port]] = self.number(("port", port))

        def leaf(name, pin):
            return self.number(("state", register_names.get(name, name), pin))

        pending = []
        for net, (name, pin) in drivers.items():
            if name == "PORT" or net in numbers:
                continue
            kind = library.kind(netlist.cells[name]["master"])
            if kind in ("sequential", "macro"):
                numbers[net] = leaf(name, pin)
            elif kind == "tie":
                numbers[net] = self.number(("constant", function_of(netlist.cells[name]["master"])))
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
                cell = netlist.cells[name]
                master = cell["master"]
                inputs = {p: n for p, n in cell["pins"].items()
                          if library.is_signal(master, p) and p not in library.outputs(master)}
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
                function = function_of(master)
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
                    values = {p: numbers[n] for p, n in inputs.items()}
                    numbers[net] = self.number((function, pin, self.canonical_inputs(function, values)))
        return numbers, drivers, loads


def register_table(path):
    """instance -> name in the RTL, from the synthesis record."""
    table = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        source, fate, instance = line.split("\t")[:3]
        if instance and instance != "-":
            table[instance] = source
    return table


def endpoints(netlist, numbers, register_names, include_scan=False):
    """(key, pin) -> net number for every register, macro and output port input"""
    library = netlist.library
    ends = {}
    for name, cell in netlist.cells.items():
        master = cell["master"]
        if library.kind(master) not in ("sequential", "macro"):
            continue
        for pin, net in cell["pins"].items():
            if not library.is_signal(master, pin) or pin in library.outputs(master):
                continue
            if pin in SCAN_PINS and not include_scan:
                continue
            ends[(register_names.get(name, name), pin)] = numbers.get(net)
    for port in netlist.outputs:
        ends[("port", port)] = numbers.get(netlist.port_net[port])
    return ends


def differing_points(path, old_names, old, new_ends):
    """Ends that the comparison found different, as (register or instance, pin) or ("port", name)."""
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
    parser.add_argument("--max-share", type=float, default=3.0, help="largest patch, in percent of the cells")
    parser.add_argument("--density", type=float, default=0.7, help="highest share of a bin's rows that cells fill")
    parser.add_argument("--out", required=True)
    patch(parser.parse_args())


def patch(args):
    out = Path(args.out)
    (out / "reports").mkdir(parents=True, exist_ok=True)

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
    new_numbers, new_drivers, new_loads = structure.number_nets(new, new_names)
    base_numbers, base_drivers, base_loads = structure.number_nets(database, old_names)
    print(f"eco_patch: {len(structure.table)} functions over the old, new and routed netlists")

    # registers and ends that changed
    new_ends = endpoints(new, new_numbers, new_names)
    old_registers = {old_names[c]: c for c, cell in old.cells.items() if library.kind(cell["master"]) == "sequential"}
    new_registers = {new_names[c]: c for c, cell in new.cells.items() if library.kind(cell["master"]) == "sequential"}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    changed = differing_points(args.diff, old_names, old, new_ends)
    for key in changed:
        if key[1] in ("CLK", "GCLK") or key[0] == "port" and key[1] in ("core_clk",):
            raise SystemExit(f"eco_patch: the clock of {key[0]} changed; a clock change needs a new layout")
    if any(key[0] not in old_registers and key[0] != "port" for key in changed):
        others = [key for key in changed if key[0] not in old_registers and key[0] != "port"]
        print(f"eco_patch: macro or clock-gate pins change: {others[:5]}")
    print(f"eco_patch: {len(changed)} changed ends, {len(added_registers)} new and "
          f"{len(removed_registers)} removed registers")

    # the database's nets by function, the nearest to the origin of each function first
    def depth(net):
        steps = 0
        while net in base_drivers and steps < 50:
            name, _ = base_drivers[net]
            if name == "PORT" or library.kind(database.cells[name]["master"]) != "buffer":
                break
            net = database.cells[name]["pins"]["A"]
            steps += 1
        return steps

    port_nets = {database.port_net[port] for port in database.inputs | database.outputs}
    by_number = collections.defaultdict(list)
    for net, number in base_numbers.items():
        if net in base_drivers:
            by_number[number].append(net)
    for number, nets in by_number.items():
        nets.sort(key=lambda net: (net in port_nets, depth(net), net))

    # copies of the new cones, from the changed ends back to nets the database has
    created_cells = {}      # new cell -> {"master", "pins", "source"}
    created_nets = set()
    new_to_base = {}
    base_cells = database.cells
    register_base_name = {}
    for source, cell in old_registers.items():
        register_base_name[source] = cell
    for source in added_registers:
        register_base_name[source] = new_registers[source]
    counter = [0]
    copies = {}

    def new_net_name():
        counter[0] += 1
        return f"eco_net_{counter[0]}"

    def base_net_for(net):
        """Database net that carries the new netlist's net, copying its cone where needed."""
        if net in new_to_base:
            return new_to_base[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_to_base:
                stack.pop()
                continue
            number = new_numbers.get(current)
            if number in by_number:
                new_to_base[current] = by_number[number][0]
                stack.pop()
                continue
            if current not in new_drivers:
                raise SystemExit(f"eco_patch: {current} has no driver in the new netlist")
            name, pin = new_drivers[current]
            if name == "PORT":
                raise SystemExit(f"eco_patch: port {pin} has no net in the database")
            cell = new.cells[name]
            kind = library.kind(cell["master"])
            if kind in ("sequential", "macro"):
                source = new_names.get(name, name)
                if source not in added_registers:
                    raise SystemExit(f"eco_patch: {name}/{pin} is not in the database")
                new_to_base[current] = f"eco_q_{counter[0] + 1}"
                counter[0] += 1
                created_nets.add(new_to_base[current])
                stack.pop()
                continue
            inputs = [n for p, n in cell["pins"].items()
                      if library.is_signal(cell["master"], p) and p not in library.outputs(cell["master"])]
            missing = [n for n in inputs if n not in new_to_base]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            # a cell with two outputs (an adder) is copied once; each output gets a net when read
            if name not in copies:
                hierarchy = name.rpartition(".")[0]
                number = len(created_cells) + 1
                copy = f"{hierarchy}.eco_{number}" if hierarchy else f"eco_{number}"
                pins = {p: new_to_base[n] for p, n in cell["pins"].items()
                        if library.is_signal(cell["master"], p) and p not in library.outputs(cell["master"])}
                created_cells[copy] = {"master": cell["master"], "pins": pins, "source": name}
                copies[name] = copy
            output = new_net_name()
            created_nets.add(output)
            created_cells[copies[name]]["pins"][pin] = output
            new_to_base[current] = output
        return new_to_base[net]

    rewired = {}            # (base cell or port, pin) -> base net
    for key in changed:
        owner, pin = key
        new_net = new.cells[new_registers.get(owner, owner)]["pins"][pin] if owner != "port" else \
            new.port_net[pin]
        rewired[key] = base_net_for(new_net)
    for source in added_registers:
        name = new_registers[source]
        for pin, net in new.cells[name]["pins"].items():
            if library.is_signal(new.cells[name]["master"], pin) and pin not in library.outputs(new.cells[name]["master"]) \
                    and pin != "CLK":
                rewired[(source, pin)] = base_net_for(net)

    # the new registers' outputs: the nets named for them above
    register_outputs = {}
    for source in added_registers:
        name = new_registers[source]
        qn = new.cells[name]["pins"].get("QN")
        if qn in new_to_base:
            register_outputs[source] = new_to_base[qn]
        else:
            register_outputs[source] = new_net_name()
            created_nets.add(register_outputs[source])
            new_to_base[qn] = register_outputs[source]

    # the patched database as a netlist: connections by cell and pin
    pins_of = {name: dict(cell["pins"]) for name, cell in base_cells.items()}
    masters = {name: cell["master"] for name, cell in base_cells.items()}
    places = {name: cell["place"] for name, cell in base_cells.items()}
    for name, cell in created_cells.items():
        pins_of[name] = dict(cell["pins"])
        masters[name] = cell["master"]
    removed = set()
    disconnected = []        # (cell, pin) taken off their net
    connected = []           # (cell, pin, net)
    port_rewires = []        # (port, net)

    # loads of every net, kept up to date while editing
    loads_of = collections.defaultdict(set)
    driver_of = {}
    for name, pins in pins_of.items():
        master = masters[name]
        for p, n in pins.items():
            if not library.is_signal(master, p):
                continue
            if p in library.outputs(master):
                driver_of[n] = (name, p)
            else:
                loads_of[n].add((name, p))
    port_of_net = collections.defaultdict(set)
    for port in database.outputs:
        port_of_net[database.port_net[port]].add(port)
    for port in database.inputs:
        driver_of.setdefault(database.port_net[port], ("PORT", port))

    def connect(name, pin, net):
        old_net = pins_of[name].get(pin)
        if old_net is not None:
            loads_of[old_net].discard((name, pin))
            disconnected.append((name, pin, old_net))
        pins_of[name][pin] = net
        loads_of[net].add((name, pin))
        connected.append((name, pin, net))

    # new registers as scan flops
    clock_numbers = {}
    for source in added_registers:
        name = new_registers[source]
        cell = new.cells[name]
        base, _, flavour = cell["master"].partition("_")
        scan_master = scan_map.get(base)
        if scan_master is None:
            raise SystemExit(f"eco_patch: {cell['master']} of {name} has no scan twin")
        masters[name] = f"{scan_master}_{flavour}"
        pins_of[name] = {"QN": register_outputs[source]}
        driver_of[register_outputs[source]] = (name, "QN")
        clock_numbers[source] = new_numbers[cell["pins"]["CLK"]]
        places[name] = None

    # changed ends take the new nets
    for key, net in rewired.items():
        owner, pin = key
        if owner == "port":
            base_net = database.port_net[pin]
            driver = driver_of.get(base_net)
            if driver and driver[0] != "PORT" and library.kind(masters[driver[0]]) == "buffer":
                connect(driver[0], "A", net)
            else:
                port_rewires.append((pin, net))
            continue
        name = register_base_name.get(owner, owner)
        connect(name, pin, net)

    # registers that leave, with their place in the scan chain
    scan_outputs = {database.port_net[port]: port for port in database.outputs
                    if port.startswith(config["SCAN_OUT_PORT"] + "[")}

    def scan_successors(net):
        """SI pins and scan-out ports that a flop's output reaches through buffers and inverter pairs,
        each with the pin on the net itself that leads there"""
        found = []
        for first in sorted(loads_of[net]):
            stack = [first]
            while stack:
                name, pin = stack.pop()
                if name in removed:
                    continue
                if pin == "SI":
                    found.append((first, name))
                elif library.kind(masters[name]) in ("buffer", "inverter"):
                    output = pins_of[name]["Y"]
                    if output in scan_outputs:
                        found.append((first, ("PORT", scan_outputs[output])))
                    stack.extend(sorted(loads_of[output]))
        return found

    for source in removed_registers:
        name = old_registers[source]
        si = pins_of[name].get("SI")
        for (load, pin), _ in scan_successors(pins_of[name]["QN"]):
            connect(load, pin, si)
        for pin, net in list(pins_of[name].items()):
            loads_of[net].discard((name, pin))
        removed.add(name)

    # scan chains of the database, from each scan-in port
    def chain_from(port):
        chain = []
        net = database.port_net[port]
        while True:
            successors = scan_successors(net)
            if len(successors) != 1:
                raise SystemExit(f"eco_patch: the chain from {port} forks or ends after {len(chain)} flops")
            successor = successors[0][1]
            if successor[0] == "PORT":
                return chain, successor[1]
            chain.append(successor)
            net = pins_of[successor]["QN"]

    chains = {}
    for port in sorted(database.inputs):
        if port.startswith(config["SCAN_IN_PORT"] + "["):
            chains[int(port.split("[")[1].rstrip("]"))] = chain_from(port)
    chain_of = {flop: index for index, (chain, _) in chains.items() for flop in chain}
    chain_lengths = {index: len(chain) for index, (chain, _) in chains.items()}

    # places: new cells go to the mean of what they join
    neighbours = collections.defaultdict(list)
    for name in list(created_cells) + [new_registers[s] for s in added_registers]:
        for p, n in pins_of[name].items():
            if p in SCAN_PINS or p == "CLK":
                continue
            members = [d for d in [driver_of.get(n)] if d and d[0] != "PORT"]
            if n in created_nets:
                members += list(loads_of[n])
            for other, _ in members:
                if other != name:
                    neighbours[name].append(other)
    fixed = {name: places[name] for name in base_cells if places[name] is not None}
    moving = list(created_cells) + [new_registers[s] for s in added_registers]
    guesses = {}
    for name in moving:
        anchors = [fixed[other] for other in neighbours[name] if other in fixed and other not in removed]
        if anchors:
            guesses[name] = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors))
    for _ in range(30):
        for name in moving:
            points = [fixed[o] if o in fixed and o not in removed else guesses.get(o) for o in neighbours[name]]
            points = [p for p in points if p is not None]
            if points:
                guesses[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name in moving:
        if name not in guesses:
            raise SystemExit(f"eco_patch: {name} joins nothing that is placed")

    # Each new cell takes room in a bin near its place, up to the density limit, so that the patch
    # does not pile up where its cones meet and leave the router no tracks.
    row_height = min(b - a for a, b in zip(sorted({row[1] for row in database.rows}),
                                           sorted({row[1] for row in database.rows})[1:]))
    size = 12 * row_height
    room = collections.defaultdict(float)
    for x, y, count, step in database.rows:
        start, end = x, x + count * step
        for column in range(start // size, (end - 1) // size + 1):
            width = min(end, (column + 1) * size) - max(start, column * size)
            room[(column, y // size)] += width * row_height * args.density
    def area(master):
        width, height = library.sizes[master]
        return width * height * 1e6
    for name, cell in base_cells.items():
        if cell["place"] is None or name in removed or function_of(cell["master"]).startswith(("FILLER", "DECAP")):
            continue
        x, y = cell["place"]
        room[(x // size, y // size)] -= area(cell["master"])
    # Cells go one at a time, the one with most placed neighbours first, each to the mean of those
    # neighbours, so that a chain of new logic stays together.
    def anchor(other):
        if other in fixed and other not in removed:
            return fixed[other]
        return placed.get(other)

    placed = {}
    remaining = set(moving)
    while remaining:
        name = max(remaining, key=lambda item: (sum(anchor(o) is not None for o in neighbours[item]), item))
        remaining.discard(name)
        points = [anchor(o) for o in neighbours[name] if anchor(o) is not None]
        x, y = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points \
            else guesses[name]
        need = area(masters[name])
        home = (int(x) // size, int(y) // size)
        best = None
        for reach in range(0, 40):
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
        places[name] = placed[name]

    # new registers: clock and enable of the nearest flop on the same clock, and a place in its chain
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    flops = [name for name in base_cells if name not in removed and library.kind(masters[name]) == "sequential"
             and "SI" in pins_of[name]]
    for source in added_registers:
        name = new_registers[source]
        candidates = sorted((distance(places[name], places[flop]), flop) for flop in flops
                            if base_numbers.get(pins_of[flop]["CLK"]) == clock_numbers[source]
                            and chain_of.get(flop) is not None
                            and chain_lengths[chain_of[flop]] < scan_max)
        if not candidates:
            raise SystemExit(f"eco_patch: no flop with a chain place near {name}")
        neighbour = candidates[0][1]
        pins_of[name]["CLK"] = pins_of[neighbour]["CLK"]
        pins_of[name]["SE"] = pins_of[neighbour]["SE"]
        for pin in ("CLK", "SE"):
            loads_of[pins_of[name][pin]].add((name, pin))
            connected.append((name, pin, pins_of[name][pin]))
        # the new flop goes in ahead of the neighbour
        connected.append((name, "SI", pins_of[neighbour]["SI"]))
        loads_of[pins_of[neighbour]["SI"]].add((name, "SI"))
        pins_of[name]["SI"] = pins_of[neighbour]["SI"]
        connect(neighbour, "SI", register_outputs[source])
        index = chain_of[neighbour]
        chain = chains[index][0]
        chain.insert(chain.index(neighbour), name)
        chain_of[name] = index
        chain_lengths[index] += 1

    # dead cells: drive nothing once the ends are rewired
    def dead(name):
        master = masters[name]
        if library.kind(master) not in ("logic", "buffer", "inverter", "tie"):
            return False
        if name.startswith(("scan_out_buf", "scan_en_port_buffer", "test_mode_port_buffer")):
            return False
        for p in library.outputs(master):
            net = pins_of[name].get(p)
            if net is not None and (loads_of[net] or port_of_net.get(net)):
                return False
        return True

    worklist = [net for _, _, net in disconnected]
    for name in removed:
        worklist.extend(base_cells[name]["pins"].values())
    while worklist:
        net = worklist.pop()
        driver = driver_of.get(net)
        if not driver or driver[0] == "PORT" or driver[0] in removed or driver[0] in created_cells:
            continue
        if driver[0] not in base_cells or not dead(driver[0]):
            continue
        name = driver[0]
        removed.add(name)
        for p, n in pins_of[name].items():
            if (name, p) in loads_of[n]:
                loads_of[n].discard((name, p))
                worklist.append(n)

    # the patched netlist must drive every load and compute the new ends
    patched = Netlist(library)
    patched.port_net = dict(database.port_net)
    patched.inputs = set(database.inputs)
    patched.outputs = set(database.outputs)
    for name, pins in pins_of.items():
        if name in removed:
            continue
        patched.cells[name] = {"master": masters[name], "pins": pins, "place": places.get(name)}
    for port, net in port_rewires:
        patched.port_net[port] = net
    patched_names = dict(old_names)
    for source in added_registers:
        patched_names[new_registers[source]] = source
    patched_numbers, patched_drivers, patched_loads = structure.number_nets(patched, patched_names)
    patched_ends = endpoints(patched, patched_numbers, patched_names)
    base_ends = endpoints(database, base_numbers, old_names)
    wrong = []
    for key, number in new_ends.items():
        if key[1] == "CLK":
            continue
        if key in changed or key[0] in added_registers:
            if patched_ends.get(key) != number:
                wrong.append(key)
        elif patched_ends.get(key) != base_ends.get(key):
            wrong.append(key)
    undriven = sorted(net for net, loads in patched_loads.items() if loads and net not in patched_drivers)
    if wrong or undriven:
        raise SystemExit(f"eco_patch: the patched database differs from the new netlist at {wrong[:5]}, "
                         f"undriven {undriven[:5]}")

    # figures
    base_logic = [name for name in base_cells if library.kind(base_cells[name]["master"]) != "physical"]
    added = sorted(created_cells) + sorted(new_registers[s] for s in added_registers)
    gone = sorted(removed)
    share = 100.0 * (len(added) + len(gone)) / len(base_logic)
    touched_nets = sorted({net for _, _, net in connected} | {net for _, _, net in disconnected}
                          | {n for name in gone for n in base_cells[name]["pins"].values()}
                          | {net for _, net in port_rewires})

    def group(name):
        return re.sub(r"\[\d+\]", "", name)

    with open(out / "reports" / "patch.rpt", "w") as report:
        report.write(f"cells added {len(added)}\ncells removed {len(gone)}\nnets touched {len(touched_nets)}\n")
        report.write(f"lane cells {len(base_logic)}\npatch share {share:.2f}% (limit {args.max_share}%)\n")
        report.write("\nchanged ends by group\n")
        for name, count in sorted(collections.Counter(f"{group(owner)} {group(pin)}" for owner, pin in changed).items()):
            report.write(f"  {count:5d} {name}\n")
        report.write("new registers by group\n")
        for name, count in sorted(collections.Counter(group(source) for source in added_registers).items()):
            report.write(f"  {count:5d} {name}\n")
        report.write("added cells by master\n")
        for name, count in collections.Counter(function_of(masters[name]) for name in added).most_common():
            report.write(f"  {count:5d} {name}\n")
        report.write("removed cells by master\n")
        for name, count in collections.Counter(function_of(masters[name]) for name in gone).most_common():
            report.write(f"  {count:5d} {name}\n")
        report.write(f"\nchanged ends {len(changed)}\n")
        for key in changed:
            report.write(f"  {key[0]} {key[1]}\n")
        report.write(f"new registers {len(added_registers)}\n")
        for source in added_registers:
            name = new_registers[source]
            report.write(f"  {name} chain {chain_of[name]}\n")
        report.write(f"removed registers {len(removed_registers)}\n")
        for source in removed_registers:
            report.write(f"  {old_registers[source]}\n")
        report.write("\nadded cell, master, copied from\n")
        for name in sorted(created_cells):
            report.write(f"  {name} {created_cells[name]['master']} {created_cells[name]['source']}\n")
        report.write("\nremoved cell, master\n")
        for name in gone:
            report.write(f"  {name} {base_cells[name]['master']}\n")

    with open(out / "reports" / "scan_chains.rpt", "w") as report:
        report.write("chain clock length first last\n")
        for index in sorted(chains):
            chain, _ = chains[index]
            report.write(f"{index:2d} core_clk    {len(chain)} {escape(chain[0])} {escape(chain[-1])}\n")

    print(f"eco_patch: cells added {len(added)}, removed {len(gone)}, of {len(base_logic)} "
          f"({share:.2f}%), nets touched {len(touched_nets)}")
    if share > args.max_share:
        sys.exit(f"eco_patch: the patch takes {share:.2f}% of the lane's cells, over {args.max_share}%: "
                 "stop, and lay the lane out again")

    # edits for the layout session
    def raw(name):
        return database.raw_names.get(name, escape(name))

    def raw_net(name):
        return database.raw_nets.get(name, name)

    with open(out / "patch.tcl", "w") as script:
        for net in sorted(created_nets):
            script.write(f"eco_net {{{net}}}\n")
        for name in added:
            x, y = places[name]
            script.write(f"eco_cell {{{raw(name)}}} {masters[name]} {x} {y}\n")
        for name in gone:
            script.write(f"eco_remove {{{raw(name)}}}\n")
        final = {}
        for cell, pin, net in connected:
            final[(cell, pin)] = net
        for cell in added:
            for pin, net in pins_of[cell].items():
                final[(cell, pin)] = net
        for (cell, pin), net in sorted(final.items()):
            if cell in removed or pins_of[cell].get(pin) != net:
                continue
            script.write(f"eco_connect {{{raw(cell)}}} {pin} {{{raw_net(net)}}}\n")
        for port, net in port_rewires:
            script.write(f"eco_port {{{escape(port)}}} {{{raw_net(net)}}}\n")
        for net in touched_nets:
            script.write(f"eco_touched {{{raw_net(net)}}}\n")

    # the frozen check's exceptions: the start cells that the patch takes out, one reason a cell
    removed_registers_names = {old_registers[source] for source in removed_registers}
    with open(out / "frozen_except.toml", "w") as table:
        table.write("except = [\n")
        for name in gone:
            reason = "register that the new RTL drops" if name in removed_registers_names \
                else "drove only the replaced next-state logic"
            table.write(f"    '{raw(name)}',  # {reason}\n")
        table.write("]\n")


if __name__ == "__main__":
    main()
