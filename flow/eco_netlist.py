#!/usr/bin/env python3
"""Netlist of a metal-only ECO: the base netlist, with the patched netlist's logic at the ends the layout rewired."""

import argparse
import json
import re
from pathlib import Path

from eco_cut import INSTANCE, unescape
from eco_patch import Library, read_verilog

PLAIN = re.compile(r"[A-Za-z_][\w$]*$")
BUFFER = "BUFx2_ASAP7_75t_R"


def register_rows(path):
    """instance -> (source, pin, polarity) of the kept registers"""
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            rows[fields[2]] = (fields[0], fields[3], fields[4])
    return rows


class Splice:
    def __init__(self, library, base, new, base_rows, new_rows, added):
        self.library = library
        self.base, self.new = base, new
        self.base_rows, self.new_rows = base_rows, new_rows
        self.base_instance = {row[0]: name for name, row in base_rows.items()}
        self.new_instance = {row[0]: name for name, row in new_rows.items()}
        self.added = set(added)
        self.new_drivers, _ = new.drivers_and_loads()
        self.base_drivers, self.base_loads = base.drivers_and_loads()
        self.nets = {}          # patched net -> net of the spliced netlist
        self.cells = {}         # patched cell -> (name, master, {pin: net})
        self.wires = []
        self.rewired = {}       # base cell -> {pin: net}

    def fresh_net(self):
        name = f"eco_net{len(self.wires)}"
        self.wires.append(name)
        return name

    def base_of(self, cell):
        """the base instance that stands for a register, clock gate or macro of the patched netlist"""
        row = self.new_rows.get(cell)
        if row is None:
            if cell not in self.base.cells or self.base.cells[cell]["master"] != self.new.cells[cell]["master"]:
                raise SystemExit(f"eco_netlist: the base netlist has no {cell} of the patched one")
            return cell
        source, pin, polarity = row
        other = self.base_instance.get(source)
        if other is None:
            raise SystemExit(f"eco_netlist: register {source} is in the patched netlist alone and is no new register")
        if self.base_rows[other][1:] != (pin, polarity):
            raise SystemExit(f"eco_netlist: register {source} has {self.base_rows[other][1:]} in the base netlist "
                             f"and {(pin, polarity)} in the patched one")
        return other

    def net(self, net):
        """the spliced netlist's net for a patched net, with the cells that drive it copied where needed"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.nets:
                stack.pop()
                continue
            driver = self.new_drivers.get(top)
            if driver is None:
                raise SystemExit(f"eco_netlist: {top} has no driver in the patched netlist")
            cell, pin = driver
            if cell == "PORT":
                self.nets[top] = top
                stack.pop()
                continue
            master = self.new.cells[cell]["master"]
            kind = self.library.kind(master)
            if kind in ("sequential", "macro") and self.new_rows.get(cell, ("",))[0] not in self.added:
                self.nets[top] = self.base.cells[self.base_of(cell)]["pins"][pin]
                stack.pop()
                continue
            if kind in ("sequential", "macro"):
                # a new register: its own output, and its inputs are walked as ends of their own
                self.nets[top] = self.fresh_net()
                stack.pop()
                continue
            inputs = self.library.inputs(master, self.new.cells[cell]["pins"])
            waiting = [other for other in inputs.values() if other not in self.nets]
            if waiting:
                stack += waiting
                continue
            self.copy(cell)
            stack.pop()

    def copy(self, cell):
        master = self.new.cells[cell]["master"]
        outputs = set(self.library.outputs(master))
        pins = {}
        for pin, net in self.new.cells[cell]["pins"].items():
            if pin in outputs:
                self.nets.setdefault(net, self.fresh_net())
            pins[pin] = self.nets[net]
        self.cells[cell] = (f"eco_cell{len(self.cells)}", master, pins)

    def add_register(self, source):
        cell = self.new_instance.get(source)
        if cell is None:
            raise SystemExit(f"eco_netlist: the patched netlist has no register {source}")
        if cell in self.base.cells:
            raise SystemExit(f"eco_netlist: the base netlist already has an instance {cell}")
        master = self.new.cells[cell]["master"]
        outputs = set(self.library.outputs(master))
        for pin, net in self.new.cells[cell]["pins"].items():
            if pin not in outputs:
                self.net(net)
        pins = {}
        for pin, net in self.new.cells[cell]["pins"].items():
            if pin in outputs:
                self.nets.setdefault(net, self.fresh_net())
            pins[pin] = self.nets[net]
        self.cells[cell] = (cell, master, pins)

    def rewire(self, owner, pin):
        if owner == "port":
            driver = self.base_drivers.get(pin)
            if driver is None or driver[0] == "PORT":
                raise SystemExit(f"eco_netlist: output {pin} has no driving cell in the base netlist")
            # the old driver keeps an open output; a buffer drives the port from the patched logic
            self.rewired.setdefault(driver[0], {})[driver[1]] = self.fresh_net()
            self.net(pin)
            self.cells[f"port {pin}"] = (f"eco_cell{len(self.cells)}", BUFFER, {"A": self.nets[pin], "Y": pin})
            return
        base_cell = self.base_instance.get(owner, owner)
        new_cell = self.new_instance.get(owner, owner)
        if base_cell not in self.base.cells or new_cell not in self.new.cells:
            raise SystemExit(f"eco_netlist: end {owner} {pin} is missing from a netlist")
        net = self.new.cells[new_cell]["pins"].get(pin)
        if net is None or pin not in self.base.cells[base_cell]["pins"]:
            raise SystemExit(f"eco_netlist: end {owner} has no pin {pin}")
        self.net(net)
        self.rewired.setdefault(base_cell, {})[pin] = self.nets[net]


def net_text(net, ports):
    if net in ports or PLAIN.match(net):
        return net
    return f"\\{net} "


def rewire_text(block, pin, net):
    """an instance's text with one pin, or one bit of a bus pin, on another net"""
    bit = re.match(r"(\w+)\[(\d+)\]$", pin)
    if bit:
        found = re.search(r"\." + bit.group(1) + r"\(\{([^}]*)\}\)", block)
        if not found:
            raise SystemExit(f"eco_netlist: no bus pin {bit.group(1)} to rewire")
        parts = found.group(1).split(",")
        parts[len(parts) - 1 - int(bit.group(2))] = f" {net} "
        return block[:found.start(1)] + ",".join(parts) + block[found.end(1):]
    block, count = re.subn(r"\." + re.escape(pin) + r"\((\\\S+ |[^()]*?)\s*\)", lambda _: f".{pin}({net})", block)
    if count != 1:
        raise SystemExit(f"eco_netlist: pin {pin} found {count} times")
    return block


def write(splice, base_path, out_path):
    text = Path(base_path).read_text()
    ports = set(splice.base.port_net)
    done = set()

    def edit(match):
        name = unescape(match.group(2))
        if name not in splice.rewired:
            return match.group(0)
        done.add(name)
        block = match.group(0)
        for pin, net in splice.rewired[name].items():
            block = rewire_text(block, pin, net_text(net, ports))
        return block

    text = INSTANCE.sub(edit, text)
    missing = set(splice.rewired) - done
    if missing:
        raise SystemExit(f"eco_netlist: instances not found in the base text: {sorted(missing)[:5]}")

    first = INSTANCE.search(text).start()
    wires = "".join(f"  wire {net};\n" for net in splice.wires)
    cells = []
    for name, master, pins in splice.cells.values():
        lines = ",\n".join(f"    .{pin}({net_text(net, ports)})" for pin, net in pins.items())
        cells.append(f"  {master} {net_text(name, ())} (\n{lines}\n  );\n")
    end = text.rindex("endmodule")
    text = text[:first] + wires + text[first:end] + "".join(cells) + text[end:]
    Path(out_path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist the base layout was built from")
    parser.add_argument("--new", required=True, help="patched netlist")
    parser.add_argument("--base-registers", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--residual", required=True, help="residual.json of the metal-only stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the netlist and its register record")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    library = Library(args.lef)
    base = read_verilog(args.base, library)
    new = read_verilog(args.new, library)
    record = json.loads(Path(args.residual).read_text())
    splice = Splice(library, base, new, register_rows(args.base_registers), register_rows(args.new_registers),
                    record["added"])

    for source in record["added"]:
        splice.add_register(source)
    for owner, pin in record["changed"]:
        splice.rewire(owner, pin)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write(splice, args.base, out / f"{args.top}.v")

    # register record: the base's, and the new registers as the patched netlist names them
    lines = Path(args.base_registers).read_text().splitlines()
    added = [line for line in Path(args.new_registers).read_text().splitlines()
             if not line.startswith("#") and line.split("\t")[0] in splice.added]
    (out / "registers.tsv").write_text("\n".join(lines + added) + "\n")

    unloaded = 0
    for name, pins in splice.rewired.items():
        for pin in pins:
            old = base.cells[name]["pins"][pin]
            if old in splice.base_drivers and len(splice.base_loads.get(old, [])) == 1:
                unloaded += 1
    report = (f"ends rewired {len(record['changed'])}\n"
              f"registers added {len(record['added'])}\n"
              f"cells copied from the patched netlist {len(splice.cells)}\n"
              f"base nets left without loads {unloaded}\n")
    print(report, end="")


if __name__ == "__main__":
    main()
