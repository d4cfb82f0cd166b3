#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402
import settings  # noqa: E402

# targets of the plan, by level
TARGETS = {
    "demod_lane": {
        "utilization_pct": 52.0,
        "utilization_tolerance": 3.0,
        "level_max_pct": 54.0,
        "pin_edges": {"right": ["*"]},
        "pin_layers": {"M4"},
        "supply_pin_layer": "M5",
        "top_routing_layer": "M5",
        "chains": {"core_clk": 16},
        "first_port": {"core_clk": 0},
        "chain_length": 500,
    },
    "demod": {
        "utilization_pct": 52.0,
        "utilization_tolerance": 3.0,
        "level_max_pct": 54.0,
        "pin_edges": {
            "top": ["s_axis_*", "core_clk", "rst_n", "adc_clk", "adc_rst_n", "tck", "tms", "tdi", "trst_n",
                    "scan_en", "test_mode", "scan_in*"],
            "bottom": ["m_axis_*", "tdo", "scan_out*"],
            "left": ["adc_in_*"],
            "right": ["adc_out_*"],
        },
        "pin_layers": {"M5", "M6"},
        "supply_pin_layer": None,
        "top_routing_layer": "M7",
        "chains": {"core_clk": 10, "adc_clk": 1},
        "first_port": {"core_clk": 32, "adc_clk": 42},
        "chain_length": 500,
    },
}
SPARE = re.compile(r"^spare\d+_")
SPARE_SHARE_PCT = 0.5


def spare_area(values, sizes):
    """cell area of the settings' spare islands"""
    words = settings.split_words(values["SPARE_MIX"])
    masters = [(words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    masters += [(values["SPARE_TIE_HIGH"], 1), (values["SPARE_TIE_LOW"], 1)]
    island = sum(count * sizes[master][0] * sizes[master][1] for master, count in masters)
    islands = len(settings.split_words(values["SPARE_COLUMNS"])) * int(values["SPARE_ROWS"])
    return island * islands


# buffers, inverters and hold buffers that repair puts on scan paths
BUFFER_CELLS = ("BUF", "HB", "INV")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UNROTATED = {"N", "FN", "S", "FS"}


class Def:
    """Die, components, pins and net connections of a DEF file."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                self.components[name] = (master, "UNPLACED", None, None, None)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            name = words[1]
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
                "net": net.group(1) if net else name,
            }
        self.nets = {}
        self.pin_net = {}
        for statement in self.section(text, "NETS"):
            words = statement.split()
            name = words[1]
            body = statement.split("+")[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            self.nets[name] = members
            for inst, pin in members:
                self.pin_net[(inst, pin)] = name

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        statements = []
        for chunk in match.group(1).split(";"):
            chunk = chunk.strip()
            if chunk.startswith("-"):
                statements.append(chunk)
        return statements


def read_lef_pins(paths):
    """Pin directions of every LEF macro."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
    return directions


class Checker:
    def __init__(self, level, values, design, plan, lef_sizes, lef_pins):
        self.level = level
        self.values = values
        self.design = design
        self.plan = plan
        self.sizes = lef_sizes
        self.pin_directions = lef_pins
        self.targets = TARGETS[level]
        self.misses = []
        self.notes = []
        self.lane_spares = 0.0

    def miss(self, text):
        self.misses.append(text)

    def macros(self):
        return {name: item for name, item in self.design.components.items()
                if item[0] in self.sizes and self.is_block(item[0])}

    def is_block(self, master):
        return not re.search(r"_ASAP7_75t_", master)

    def check_settings(self):
        top = self.targets["top_routing_layer"]
        high = self.values["MAX_ROUTING_LAYER"]
        low = self.values["MIN_ROUTING_LAYER"]
        if LAYER_ORDER.index(high) > LAYER_ORDER.index(top):
            self.miss(f"routing layers: signals reach {high}, above {top}")
        if LAYER_ORDER.index(low) < LAYER_ORDER.index("M2"):
            self.miss(f"routing layers: signals start on {low}, below M2")
        if float(self.values["CORE_UTILIZATION"]) != self.targets["utilization_pct"]:
            self.miss(f"utilization: the settings aim at {self.values['CORE_UTILIZATION']}%, "
                      f"not {self.targets['utilization_pct']}%")
        if float(self.values["LEVEL_UTILIZATION_MAX"]) > self.targets["level_max_pct"]:
            self.miss(f"utilization: the settings allow a level at {self.values['LEVEL_UTILIZATION_MAX']}%, "
                      f"over {self.targets['level_max_pct']}%")
        if float(self.values["TAP_DISTANCE"]) > float(self.values["TAP_RULE_UM"]):
            self.miss("taps: the tap distance exceeds the kit's rule")
        limit = int(self.values["SCAN_MAX_LENGTH"])
        if limit > self.targets["chain_length"]:
            self.miss(f"chains: the settings allow {limit} flops a chain")

    def check_utilization(self):
        die = self.design.die
        if [round(v, 3) for v in die] != [round(v, 3) for v in self.plan["die"]]:
            self.miss(f"outline: the die {die} is not the planned {self.plan['die']}")
        goal = self.targets["utilization_pct"]
        tolerance = self.targets["utilization_tolerance"]
        level_max = self.targets["level_max_pct"]
        margin = float(self.values["CORE_MARGIN"])
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        # cells as placed, tap cells counted; a hardened lane counts with the area it was sized for and its spares
        placed = 0.0
        spares = 0.0
        for name, (master, *_) in self.design.components.items():
            if master.startswith(("FILLER", "DECAP")):
                continue
            if master == "demod_lane":
                placed += self.plan["lane_area_um2"] + self.lane_spares
                continue
            width, height = self.sizes.get(master, (0.0, 0.0))
            placed += width * height
            if SPARE.match(name):
                spares += width * height

        # Logic is held to the level limit and spares to their own share on top, because spares add no routing
        # beyond their tie stubs and scan links.
        planned_spares = spare_area(self.values, self.sizes)
        if self.level == "demod_lane":
            level_area = core_area
            sized_pct = 100 * float(self.values["LANE_PLACED_AREA"]) / core_area
            placed_pct = 100 * (placed - spares) / core_area
            self.notes.append(f"utilization: logic {sized_pct:.1f}% as sized, {placed_pct:.1f}% placed, "
                              f"spares {100 * spares / core_area:.2f}% on top")
            levels = {"sized for": sized_pct, "placed": placed_pct}
        else:
            hub = self.plan["hub"]
            hub_area = (hub[2] - hub[0]) * (hub[3] - hub[1])
            level_area = hub_area
            lanes = 2 * (self.plan["lane_area_um2"] + self.lane_spares)
            sized_pct = 100 * (lanes + self.plan["hub_area_um2"] + planned_spares) / core_area
            placed_pct = 100 * placed / core_area
            hub_sized = 100 * self.plan["hub_area_um2"] / hub_area
            hub_placed = 100 * (placed - lanes - spares) / hub_area
            self.notes.append(f"utilization: flattened {sized_pct:.1f}% as sized, {placed_pct:.1f}% placed with "
                              f"spares; hub logic {hub_sized:.1f}% as sized, {hub_placed:.1f}% placed, spares "
                              f"{100 * spares / hub_area:.2f}% on top")
            levels = {"sized for": hub_sized, "placed": hub_placed}
        share_max = float(self.values["SPARE_SHARE_MAX"])
        if share_max > SPARE_SHARE_PCT:
            self.miss(f"spares: the settings allow {share_max}% of a core, over {SPARE_SHARE_PCT}%")
        for what, area in (("planned", planned_spares), ("placed", spares)):
            share = 100 * area / level_area
            if share > SPARE_SHARE_PCT:
                self.miss(f"spares: {area:.1f} um2 {what}, {share:.2f}% of the level's core, over {SPARE_SHARE_PCT}%")
        if abs(spares - planned_spares) > 0.01:
            self.miss(f"spares: {spares:.2f} um2 placed against {planned_spares:.2f} um2 planned")
            for what, pct in (("as sized", sized_pct), ("placed", placed_pct)):
                if abs(pct - goal) > tolerance:
                    self.miss(f"utilization: flattened {pct:.1f}% {what}, goal {goal} +- {tolerance}%")
        for what, pct in levels.items():
            if pct > level_max:
                self.miss(f"utilization: the {'lane' if self.level == 'demod_lane' else 'hub'} is {what} "
                          f"{pct:.1f}% of its core, over {level_max}%")

    def check_macros(self):
        planned = {place["pattern"]: place for place in self.plan["macros"]}
        found = {pattern: [] for pattern in planned}
        for name, (master, status, x, y, orient) in self.macros().items():
            pattern = next((p for p in planned if p in name), None)
            if orient not in UNROTATED:
                self.miss(f"macros: {name} is rotated ({orient})")
            if status not in ("FIXED", "FIRM"):
                self.miss(f"macros: {name} is {status}, not fixed")
            if pattern is None:
                self.miss(f"macros: {name} has no place in the plan")
                continue
            found[pattern].append(name)
            place = planned[pattern]
            want = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}[place["orient"]]
            if orient != want:
                self.miss(f"macros: {name} stands {orient}, planned {want}")
            if abs(x - place["x"]) > 0.001 or abs(y - place["y"]) > 0.001:
                self.miss(f"macros: {name} at {x} {y}, planned {place['x']} {place['y']}")
        for pattern, names in found.items():
            if len(names) != 1:
                self.miss(f"macros: {len(names)} instances match {pattern}")

    def check_keepouts(self):
        halo_x = float(self.values["MACRO_ROWS_HALO_X"])
        halo_y = float(self.values["MACRO_ROWS_HALO_Y"])
        keepouts = []
        for name, (master, _, x, y, _) in self.macros().items():
            width, height = self.sizes[master]
            keepouts.append((name, x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
        inside = 0
        for name, (master, status, x, y, _) in self.design.components.items():
            if not self.is_block(master) and status != "UNPLACED":
                width, height = self.sizes[master]
                for macro, left, bottom, right, top in keepouts:
                    if x < right - 1e-6 and x + width > left + 1e-6 and y < top - 1e-6 and y + height > bottom + 1e-6:
                        inside += 1
                        if inside <= 5:
                            self.miss(f"keep-outs: {name} lies within the halo of {macro}")
            elif status == "UNPLACED":
                self.miss(f"placement: {name} is not placed")
        if inside > 5:
            self.miss(f"keep-outs: {inside} cells in all lie within macro halos")

    def edge_of(self, pin):
        left, bottom, right, top = self.design.die
        if abs(pin["x"] - left) < 0.5:
            return "left"
        if abs(pin["x"] - right) < 0.5:
            return "right"
        if abs(pin["y"] - bottom) < 0.5:
            return "bottom"
        if abs(pin["y"] - top) < 0.5:
            return "top"
        return "inside"

    def check_pins(self):
        edges = self.targets["pin_edges"]
        hub = self.plan.get("hub")
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                supply_layer = self.targets["supply_pin_layer"]
                if supply_layer and pin["layer"] != supply_layer:
                    self.miss(f"pins: supply pin {name} on {pin['layer']}, not {supply_layer}")
                continue
            if pin["x"] is None:
                self.miss(f"pins: {name} is not placed")
                continue
            base = name.split("[")[0]
            want = next((edge for edge, patterns in edges.items()
                         if any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(name, p) for p in patterns)), None)
            edge = self.edge_of(pin)
            if want is None:
                self.miss(f"pins: {name} belongs to no edge")
            elif edge != want:
                self.miss(f"pins: {name} on the {edge} edge, not the {want}")
            if pin["layer"] not in self.targets["pin_layers"]:
                self.miss(f"pins: {name} on {pin['layer']}")
            if hub and edge in ("top", "bottom") and not hub[0] <= pin["x"] <= hub[2]:
                self.miss(f"pins: {name} at x {pin['x']} lies outside the hub")

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("use") != "POWER":
                    return ("PIN", pin)
                continue
            master = self.design.components[inst][0]
            if self.pin_directions.get(master, {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_source(self, inst):
        net = self.design.pin_net.get((inst, "CLK"))
        for _ in range(50):
            if net is None:
                return "none"
            source = self.driver(net)
            if source is None:
                return "none"
            if source[0] == "PIN":
                return source[1]
            master = self.design.components[source[0]][0]
            pins = self.pin_directions.get(master, {})
            follow = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if follow is None:
                return source[0]
            net = self.design.pin_net.get((source[0], follow))
        return "none"

    def first_stage(self, inst):
        net = self.design.pin_net.get((inst, "D"))
        for _ in range(4):
            if net is None:
                return False
            source = self.driver(net)
            if source is None:
                return False
            if source[0] == "PIN":
                return True
            if not self.design.components[source[0]][0].startswith(BUFFER_CELLS):
                return False
            net = self.design.pin_net.get((source[0], "A"))
        return False

    def buffered(self, net, depth=0):
        """The net and every net behind buffers that it drives."""
        nets = [net]
        if depth < 8:
            for inst, pin in self.design.nets.get(net, []):
                if inst != "PIN" and pin == "A" and self.design.components[inst][0].startswith(BUFFER_CELLS):
                    nets += self.buffered(self.design.pin_net.get((inst, "Y")), depth + 1)
        return nets

    def scan_loads(self, net):
        return [inst for each in self.buffered(net) for inst, pin in self.design.nets.get(each, [])
                if pin == "SI" and inst != "PIN"]

    def port_loads(self, net):
        return [pin for each in self.buffered(net) for inst, pin in self.design.nets.get(each, []) if inst == "PIN"]

    def check_chains(self):
        scan_in = self.values["SCAN_IN_PORT"]
        scan_out = self.values["SCAN_OUT_PORT"]
        scan_flops = {name for name, item in self.design.components.items() if item[0].startswith("SDFH")}
        seen = set()
        for clock, count in self.targets["chains"].items():
            first = self.targets["first_port"][clock]
            for port in range(first, first + count):
                name = f"{scan_in}[{port}]"
                if name not in self.design.pins:
                    self.miss(f"chains: no port {name}")
                    continue
                net = self.design.pins[name]["net"]
                chain = []
                while True:
                    followers = self.scan_loads(net)
                    if len(followers) != 1:
                        break
                    flop = followers[0]
                    if flop in chain:
                        self.miss(f"chains: chain {port} loops at {flop}")
                        break
                    chain.append(flop)
                    net = self.design.pin_net.get((flop, "QN"))
                if f"{scan_out}[{port}]" not in self.port_loads(net):
                    self.miss(f"chains: chain {port} does not reach {scan_out}[{port}]")
                if len(chain) > self.targets["chain_length"]:
                    self.miss(f"chains: chain {port} holds {len(chain)} flops")
                if not chain:
                    self.miss(f"chains: chain {port} is empty")
                    continue
                clocks = {self.clock_source(flop) for flop in chain}
                if clocks != {clock}:
                    self.miss(f"chains: chain {port} mixes clocks {sorted(clocks)}")
                if self.first_stage(chain[-1]):
                    self.miss(f"chains: chain {port} ends on a synchronizer's first stage, {chain[-1]}")
                seen.update(chain)
                self.notes.append(f"chains: {port} on {clock}, {len(chain)} flops")
        left = scan_flops - seen
        if left:
            self.miss(f"chains: {len(left)} scan flops are on no chain, such as {sorted(left)[0]}")

    def run(self):
        self.check_settings()
        self.check_utilization()
        self.check_macros()
        self.check_keepouts()
        self.check_pins()
        self.check_chains()
        for note in self.notes:
            print(note)
        for miss in self.misses:
            print(f"MISS {miss}")
        print(f"{self.level}: {'FAIL' if self.misses else 'PASS'}, {len(self.misses)} misses")
        return not self.misses


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its settings to the floorplan and scan "
                                     "targets; exits 1 on any miss.")
    parser.add_argument("settings")
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lane-settings", default=str(Path(__file__).resolve().parent / "settings/demod_lane.tcl"),
                        help="the lane's settings, whose spares count in the flattened figure")
    args = parser.parse_args()
    values = settings.read(args.settings)
    level = values["DESIGN_NAME"]
    lefs = floorplan.platform_lefs() + [Path(path) for path in args.lef]
    sizes = floorplan.read_lef_sizes(lefs)
    checker = Checker(level, values, Def(args.def_file), json.loads(Path(args.plan).read_text()),
                      sizes, read_lef_pins(lefs))
    if level == "demod":
        checker.lane_spares = spare_area(settings.read(args.lane_settings), sizes)
    sys.exit(0 if checker.run() else 1)


if __name__ == "__main__":
    main()
