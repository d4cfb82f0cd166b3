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

HOLD_BUFFER = re.compile(r"^hold\d+$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
MAX_DEPTH = 12
CLOCK_PINS = ("CLK", "wclk", "rclk")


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


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed level by the kind of end point they "
                                     "lead to and by the clock gate of that end point.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gates", type=int, default=15, help="gates listed")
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
    if unread or gates["none"]:
        print(f"hold buffers: {len(unread)} lead to no end point and {gates['none']} to an end point with no "
              f"traced clock")
        sys.exit(1)


if __name__ == "__main__":
    main()
