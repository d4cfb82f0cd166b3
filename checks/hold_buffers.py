#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402
import settings  # noqa: E402

HOLD_BUFFER = re.compile(r"^hold\d+$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
MAX_DEPTH = 12
CLOCK_PINS = ("CLK", "wclk", "rclk")
WRITE_PINS = ("wen_in", "waddr_in", "wdata_in", "wmask_in")
# hold buffers at each register file's inputs in release 1.3's lane, from the release run of commit 1f42562
RELEASE_13_MACRO_INPUTS = {"u_dfe_taps_a": 103, "u_dfe_taps_b": 63, "u_eq_line": 68, "u_ffe_taps": 59, "u_mf_line": 31}
TREE_ROW = re.compile(r"^(\S+)\s+(SS|FF)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+ to\s+\S+\s+\S+$")
TREE_CHOICE = re.compile(r"^write gate (\S+): (\S+) (\S+) (\S+)$")


class Layout:
    def __init__(self, def_path, lef_paths):
        self.design = check_floorplan.Def(def_path)
        self.directions = check_floorplan.read_lef_pins(lef_paths)

    def master(self, inst):
        return self.design.components[inst][0]

    def loads(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                yield inst, pin
            elif self.directions.get(self.master(inst), {}).get(pin) == "INPUT":
                yield inst, pin

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("use", "SIGNAL") == "SIGNAL":
                    return inst, pin
            elif self.directions.get(self.master(inst), {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def sequential(self, inst):
        master = self.master(inst)
        return master.startswith(SEQUENTIAL) or not re.search(r"_ASAP7_75t_", master)

    def end_points(self, inst):
        """Register, gate, macro and port pins that a hold buffer leads to, nearest first."""
        found = []
        seen = {inst}
        front = [inst]
        for _ in range(MAX_DEPTH):
            following = []
            for cell in front:
                outputs = [pin for pin, way in self.directions.get(self.master(cell), {}).items() if way == "OUTPUT"]
                for output in outputs:
                    for load, pin in self.loads(self.design.pin_net.get((cell, output))):
                        if load == "PIN" or self.sequential(load):
                            found.append((load, pin))
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            if found:
                return found
            front = following
        return found

    def start_points(self, inst):
        """Registers, gates and ports that drive a hold buffer, nearest first."""
        found = []
        seen = {inst}
        front = [inst]
        for _ in range(MAX_DEPTH):
            following = []
            for cell in front:
                inputs = [pin for pin, way in self.directions.get(self.master(cell), {}).items() if way == "INPUT"]
                for pin in inputs:
                    source = self.driver(self.design.pin_net.get((cell, pin)))
                    if source is None:
                        continue
                    if source[0] == "PIN" or self.sequential(source[0]):
                        found.append(source)
                    elif source[0] not in seen:
                        seen.add(source[0])
                        following.append(source[0])
            if found:
                return found
            front = following
        return found

    def clocking_gate(self, inst):
        pin = next((p for p in CLOCK_PINS if (inst, p) in self.design.pin_net), None)
        if pin is None:
            return "none"
        net = self.design.pin_net[(inst, pin)]
        for _ in range(40):
            source = self.driver(net)
            if source is None:
                return "none"
            if source[0] == "PIN":
                return "free tree"
            master = self.master(source[0])
            if master.startswith("ICG"):
                return source[0]
            net = self.design.pin_net.get((source[0], "A"))
        return "none"

    def clock_depth(self, inst, pin):
        """Cells between the clock port and a clock pin, clock gates included."""
        net = self.design.pin_net.get((inst, pin))
        depth = 0
        for _ in range(40):
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return depth
            depth += 1
            master = self.master(source[0])
            net = self.design.pin_net.get((source[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    def launching_registers(self, inst, prefixes):
        """Registers whose outputs reach the given input pins of an instance through logic."""
        found = set()
        seen = set()
        nets = [net for (cell, pin), net in self.design.pin_net.items() if cell == inst and pin.startswith(prefixes)]
        for _ in range(MAX_DEPTH * 4):
            following = []
            for net in nets:
                source = self.driver(net)
                if source is None or source[0] == "PIN" or source[0] in seen:
                    continue
                seen.add(source[0])
                if self.sequential(source[0]):
                    found.add(source[0])
                    continue
                for pin, way in self.directions.get(self.master(source[0]), {}).items():
                    if way == "INPUT" and (source[0], pin) in self.design.pin_net:
                        following.append(self.design.pin_net[(source[0], pin)])
            if not following:
                break
            nets = following
        return found

    def kind(self, end):
        inst, pin = end
        if inst == "PIN":
            return "output port"
        if pin == "SI":
            return "scan link"
        if not re.search(r"_ASAP7_75t_", self.master(inst)):
            return "macro input"
        if pin == "D":
            return "register data"
        if pin == "ENA":
            return "gate enable"
        return "other"


def pair_name(launch, capture):
    def side(gate):
        return gate if gate in ("free tree", "port", "none") else "gate"
    if launch == capture and side(launch) == "gate":
        return "within one gate's bank"
    if side(launch) == side(capture) == "gate":
        return "gate to another gate"
    return f"{side(launch)} to {side(capture)}"


def read_tree_report(path):
    """Write clock rows and chosen cells that the tree stage wrote after repair."""
    rows = {}
    choices = {}
    after = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("write clocks against"):
            after = "after repair" in line
        elif match := TREE_CHOICE.match(line):
            choices[match[1]] = match.group(2, 3, 4)
        elif after and (match := TREE_ROW.match(line)):
            rows[(match[1], match[2])] = match.group(3, 4, 5)
    return rows, choices


def report_write_gates(layout, tree_report, settings_path):
    """Macro clocks from the DEF's tree and, from the tree stage's report, against their window. Returns faults."""
    faults = []
    macros = sorted(name.split(".g_macro")[0] for name, value in layout.design.components.items()
                    if not re.search(r"_ASAP7_75t_", value[0]) and name.endswith(".u_macro"))
    if not macros:
        return ["no register file in the DEF"]
    print("write gates in the routed tree (cells from the clock port, median of the launching registers)")
    cells = {}
    for wrapper in macros:
        gate = f"{wrapper}.u_write_gate.u_icg"
        macro = f"{wrapper}.g_macro.u_macro"
        if gate not in layout.design.components:
            faults.append(f"no write gate {gate}")
            continue
        buffer = layout.driver(layout.design.pin_net.get((macro, "wclk")))
        buffer_cell = layout.master(buffer[0]) if buffer and buffer[0] != gate else "none"
        cells[wrapper] = (layout.master(gate), buffer_cell)
        depths = sorted(depth for depth in (layout.clock_depth(register, "CLK")
                        for register in layout.launching_registers(macro, WRITE_PINS)) if depth is not None)
        launch = depths[len(depths) // 2] if depths else "none"
        print(f"  {wrapper:14s} gate {layout.master(gate):18s} behind it {buffer_cell:20s} "
              f"gate clock {layout.clock_depth(gate, 'CLK')}, wclk {layout.clock_depth(macro, 'wclk')}, "
              f"launching registers {launch}")

    windows = settings.read(settings_path)
    if tree_report is None:
        print("write clocks: no tree report given; the DEF holds no arrival times")
        return faults + ["write clock arrivals not read"]
    if not Path(tree_report).exists():
        return faults + [f"no tree report {tree_report}"]
    rows, choices = read_tree_report(tree_report)
    print(f"write clocks at the tree stage after repair, from {tree_report} (late arrival at placement, ps)")
    print(f"  {'gate':14s} {'corner':6s} {'wclk':>8s} {'launch mean':>12s} {'offset':>7s}  window")
    for corner in ("SS", "FF"):
        low, high = (float(word) for word in settings.split_words(windows[f"WRITE_CLOCK_OFFSET_{corner}"]))
        for wrapper in macros:
            if (wrapper, corner) not in rows:
                faults.append(f"{wrapper} has no write clock row at {corner} in {tree_report}")
                continue
            arrival, mean, offset = rows[(wrapper, corner)]
            try:
                value = float(offset)
            except ValueError:
                value = float("nan")
            verdict = "met" if low <= value <= high else "MISSED"
            if verdict != "met":
                faults.append(f"{wrapper} write clock at {offset} ps from its registers at {corner}, "
                              f"window {low:g} to {high:g}")
            print(f"  {wrapper:14s} {corner:6s} {arrival:>8s} {mean:>12s} {offset:>7s}  {low:g} to {high:g}  {verdict}")
    for wrapper, (gate_cell, buffer_cell) in cells.items():
        choice = choices.get(wrapper)
        if choice is None or choice[1:] != (gate_cell, buffer_cell):
            faults.append(f"the tree report's cells for {wrapper} ({choice}) are not the DEF's "
                          f"({gate_cell}, {buffer_cell}), so its arrivals are of another layout")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed level by the kind of end point they "
                                     "lead to and by the clock gate of that end point.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gates", type=int, default=15, help="gates listed")
    parser.add_argument("--tree-report", help="the tree stage's report (cts.rpt) of the same layout")
    parser.add_argument("--settings", default="flow/settings/demod_lane.tcl")
    args = parser.parse_args()

    lefs = floorplan.platform_lefs() + [Path(path) for path in args.lef]
    layout = Layout(args.def_file, lefs)
    buffers = sorted(name for name in layout.design.components if HOLD_BUFFER.match(name))
    if not buffers:
        raise SystemExit(f"hold buffers: none found in {args.def_file}")

    kinds = Counter()
    gates = Counter()
    gate_kinds = Counter()
    pairs = Counter()
    macro_inputs = Counter()
    unread = []
    for name in buffers:
        ends = layout.end_points(name)
        if not ends:
            unread.append(name)
            continue
        # a buffer that reaches several end points at the same depth is counted at the first of them by name
        end = sorted(ends)[0]
        kind = layout.kind(end)
        gate = "port" if end[0] == "PIN" else layout.clocking_gate(end[0])
        starts = layout.start_points(name)
        start = min(starts, default=None)
        launch = "none" if start is None else "port" if start[0] == "PIN" else layout.clocking_gate(start[0])
        kinds[kind] += 1
        gates[gate] += 1
        pairs[pair_name(launch, gate)] += 1
        gate_kinds[(gate, kind)] += 1
        if kind == "macro input":
            macro_inputs[end[0].split(".g_macro")[0]] += 1

    print(f"hold buffers: {len(buffers)} in {args.def_file}")
    print("by end point kind")
    for kind, count in kinds.most_common():
        print(f"  {kind:16s} {count:6d}")
    behind = [gate for gate in gates if gate not in ("free tree", "port", "none")]
    gated = sum(gates[gate] for gate in behind)
    print(f"by the clock of the end point: free tree {gates['free tree']}, behind {len(behind)} gates {gated}")
    print("by launching and capturing clock")
    for pair, count in pairs.most_common():
        print(f"  {pair:40s} {count:6d}")
    print(f"capturing gates with the most")
    for gate, count in gates.most_common(args.gates):
        split = ", ".join(f"{kind} {gate_kinds[(gate, kind)]}" for kind in kinds if gate_kinds[(gate, kind)])
        print(f"  {gate:60s} {count:5d}  ({split})")
    print("macro inputs by register file, against release 1.3 (release run of commit 1f42562)")
    for wrapper in sorted(set(macro_inputs) | set(RELEASE_13_MACRO_INPUTS)):
        now = macro_inputs[wrapper]
        before = RELEASE_13_MACRO_INPUTS.get(wrapper, 0)
        print(f"  {wrapper:14s} {now:5d} {before:5d} {now - before:+6d}")
    total = sum(RELEASE_13_MACRO_INPUTS.values())
    print(f"  {'total':14s} {kinds['macro input']:5d} {total:5d} {kinds['macro input'] - total:+6d}")

    faults = report_write_gates(layout, args.tree_report, args.settings)
    if unread or gates["none"]:
        faults.append(f"{len(unread)} buffers lead to no end point and {gates['none']} to an end point with no "
                      f"traced clock")
    for fault in faults:
        print(f"hold buffers: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
