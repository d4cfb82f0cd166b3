#!/usr/bin/env python3

import argparse
import fnmatch
import json
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SITE_WIDTH = 0.054
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def platform_lefs():
    lef_dir = PLATFORM / "lef"
    return sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(lef_dir.glob("fakeregfile_*.lef"))


class Netlist:
    """Modules, their leaf instances and ports, from a gate-level Verilog file."""

    INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")

    def __init__(self, path):
        self.modules = {}
        current = None
        for line in Path(path).read_text().splitlines():
            stripped = line.strip()
            if stripped.startswith("module "):
                name = stripped.split()[1].split("(")[0]
                current = {"cells": {}, "instances": [], "ports": []}
                self.modules[name] = current
                continue
            if current is None:
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            port = self.PORT.match(line)
            if port:
                high, low = port.group(3), port.group(4)
                for name in port.group(5).split(","):
                    name = name.strip()
                    if high is None:
                        current["ports"].append((port.group(1), name, None))
                    else:
                        current["ports"].append((port.group(1), name, (int(high), int(low))))
                continue
            instance = self.INSTANCE.match(line)
            if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                master = instance.group(1)
                current["cells"][master] = current["cells"].get(master, 0) + 1
                current["instances"].append((master, instance.group(2).lstrip("\\")))

    def flat_counts(self, top):
        counts = {}
        for master, count in self.modules[top]["cells"].items():
            if master in self.modules:
                for leaf, inner in self.flat_counts(master).items():
                    counts[leaf] = counts.get(leaf, 0) + inner * count
            else:
                counts[master] = counts.get(master, 0) + count
        return counts

    def port_bits(self, top):
        bits = []
        for direction, name, width in self.modules[top]["ports"]:
            if width is None:
                bits.append((direction, name))
            else:
                for index in range(min(width), max(width) + 1):
                    bits.append((direction, f"{name}[{index}]"))
        return bits


def cell_area(counts, sizes, skip=()):
    area = 0.0
    missing = []
    for master, count in counts.items():
        if master in skip:
            continue
        if master not in sizes:
            missing.append(master)
            continue
        width, height = sizes[master]
        area += width * height * count
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(sorted(missing))}")
    return area


def order_pins(bits, groups):
    ordered = []
    taken = set()
    for group in groups:
        for pattern in group.split():
            for _, name in bits:
                base = name.split("[")[0]
                if name not in taken and (fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern)):
                    ordered.append(name)
                    taken.add(name)
    left = [name for _, name in bits if name not in taken]
    return ordered, left


def spread(names, start, end, layer):
    """Evenly spaced track positions for the names, first name at the start."""
    if not names:
        return []
    pitch = (end - start) / len(names)
    if pitch < 2 * TRACKS[layer][1]:
        raise SystemExit(f"floorplan: {len(names)} pins do not fit {end - start:.2f} um on {layer}")
    return [(name, on_track(start + (index + 0.5) * pitch, layer)) for index, name in enumerate(names)]


def lane_plan(args):
    values = settings.read(args.settings)
    sizes = read_lef_sizes(platform_lefs())
    netlist = Netlist(args.netlist)
    top = values["DESIGN_NAME"]
    counts = netlist.flat_counts(top)
    macro_cells = set(settings.words(values, "MACRO_CELLS"))
    std_area = cell_area(counts, sizes, skip=macro_cells)
    std_count = sum(count for master, count in counts.items() if master not in macro_cells)
    macro_area = cell_area({m: c for m, c in counts.items() if m in macro_cells}, sizes)

    goal = settings.number(values, "CORE_UTILIZATION")
    level_max = settings.number(values, "LEVEL_UTILIZATION_MAX")
    lane_area = settings.number(values, "LANE_PLACED_AREA")
    hub_area = settings.number(values, "HUB_PLACED_AREA")
    margin = settings.number(values, "CORE_MARGIN")
    top_margin = settings.number(values, "TOP_CORE_MARGIN")
    step_x = settings.number(values, "DIE_STEP_X")
    step_y = settings.number(values, "DIE_STEP_Y")

    # Each lane height on the row grid gets the narrowest lane that holds its cells within the level limit,
    # and the hub takes the rest of a top core 2H + 2m wide. Of the heights at which the hub stays within the
    # limit too, the one whose flattened utilization is nearest the goal is taken.
    square = math.sqrt((2 * lane_area + hub_area) / (goal / 100) / 2)
    height = snap_down(0.9 * square, step_y)
    candidates = []
    print("floorplan: lane height, lane, hub width, hub, flattened (%)", file=sys.stderr)
    while height < 1.15 * square:
        core_height = height - 2 * margin
        width = snap_up(lane_area / (level_max / 100) / core_height + 2 * margin, step_x)
        top_width = 2 * height + 2 * top_margin
        hub_width = top_width - 2 * width
        lane_pct = 100 * lane_area / ((width - 2 * margin) * core_height)
        hub_pct = 100 * hub_area / (hub_width * height) if hub_width > 0 else float("inf")
        flat_pct = 100 * (2 * lane_area + hub_area) / (top_width * height)
        fits = hub_pct <= level_max
        print(f"floorplan: {height:.2f} {width:.3f} {lane_pct:.1f} {hub_width:.3f} {hub_pct:.1f} {flat_pct:.1f}"
              f"{'' if fits else ' (hub over the limit)'}", file=sys.stderr)
        if fits:
            candidates.append((abs(flat_pct - goal), height, width, lane_pct, hub_width, hub_pct, flat_pct))
        height = round(height + step_y, 4)
    if not candidates:
        raise SystemExit("floorplan: no lane height keeps both levels within the limit")
    _, die_height, die_width, lane_pct, hub_width, hub_pct, flat_pct = min(candidates)
    core = (margin, margin, die_width - margin, die_height - margin)

    places = lane_macros(values, netlist, top, sizes, core)
    pins = lane_pins(values, netlist, top, core, die_width)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    figures = {
        "std_cells": std_count,
        "std_area_um2": round(std_area, 1),
        "flops": sum(c for m, c in counts.items() if m.startswith("DFFHQN")),
        "macro_area_um2": round(macro_area, 1),
        "lane_area_um2": lane_area,
        "hub_area_um2": hub_area,
        "die": [0, 0, die_width, die_height],
        "core": list(core),
        "utilization_pct": round(lane_pct, 1),
        "hub_width_um": round(hub_width, 3),
        "hub_utilization_pct": round(hub_pct, 1),
        "flattened_utilization_pct": round(flat_pct, 1),
        "start_utilization_pct": round(100 * (std_area + macro_area) / core_area, 1),
    }
    write_outputs(args.outdir, figures, core, (0, 0, die_width, die_height), places, pins, values)


def find_instance(netlist, top, master_names, pattern):
    found = []
    for master, name in netlist.modules[top]["instances"]:
        if master in master_names and pattern in name:
            found.append(name)
    if len(found) != 1:
        raise SystemExit(f"floorplan: {len(found)} macros match {pattern}")
    return found[0]


def lane_macros(values, netlist, top, sizes, core):
    roles = settings.rows(values, "MACRO_ROLES", 4)
    macro_cells = set(settings.words(values, "MACRO_CELLS"))
    masters = {name: master for master, name in netlist.modules[top]["instances"] if master in macro_cells}
    gap = settings.number(values, "MACRO_PAIR_GAP")
    front = settings.number(values, "FRONT_END_STRIP")
    places = []
    cursor = {"north": core[0], "south": core[0]}
    for role, pattern, orient, row in roles:
        name = find_instance(netlist, top, macro_cells, pattern)
        width, height = sizes[masters[name]]
        if role == "L0":
            x = core[2] - front - width
        else:
            x = cursor[row]
            cursor[row] = x + width + gap
        x = snap_down(x, SITE_WIDTH)
        # The macros' M4 pins lie on the track grid only when the origin is a
        # multiple of the M4 pitch, so a macro stands up to one pitch off its edge.
        pitch = TRACKS["M4"][1]
        y = snap_down(core[3] - height, pitch) if row == "north" else snap_up(core[1], pitch)
        places.append({"role": role, "pattern": pattern, "instance": name, "x": round(x, 3), "y": round(y, 3),
                       "orient": orient, "width": width, "height": height, "row": row})
    for row in ("north", "south"):
        spans = sorted((p["x"], p["x"] + p["width"], p["role"]) for p in places if p["row"] == row)
        for (_, right, role), (left, _, other) in zip(spans, spans[1:]):
            if left - right < 14.0:
                raise SystemExit(f"floorplan: rows between {role} and {other} are {left - right:.1f} um wide")
    return places


def lane_pins(values, netlist, top, core, die_width):
    layer = values["PIN_LAYER"]
    bits = netlist.port_bits(top)
    ordered, left = order_pins(bits, settings.lines(values, "PIN_GROUPS"))
    if left:
        raise SystemExit(f"floorplan: ports in no pin group: {' '.join(left[:8])}")
    # groups are listed from north, the edge is filled from south
    placed = spread(list(reversed(ordered)), core[1], core[3], layer)
    return [{"name": name, "layer": layer, "x": die_width, "y": y, "edge": "right", "order": index + 1}
            for index, (name, y) in enumerate(placed)]


def top_plan(args):
    values = settings.read(args.settings)
    sizes = read_lef_sizes(platform_lefs())
    lane_size = read_lef_sizes([args.lane_lef])["demod_lane"]
    lane = json.loads(Path(args.lane_json).read_text())
    netlist = Netlist(args.netlist)
    top = values["DESIGN_NAME"]
    counts = netlist.flat_counts(top)
    utilization_goal = settings.number(values, "CORE_UTILIZATION")
    margin = settings.number(values, "CORE_MARGIN")
    lane_width, lane_height = lane_size

    hub_std = cell_area({m: c for m, c in counts.items() if m in sizes}, sizes)
    hub_count = sum(c for m, c in counts.items() if m in sizes)

    die_height = snap_up(lane_height + 2 * margin, settings.number(values, "DIE_STEP_Y"))
    die_width = 2 * die_height
    core = (margin, margin, die_width - margin, die_height - margin)
    lane_step = settings.number(values, "LANE_STEP_X")
    lane0 = (snap_up(core[0], lane_step), margin)
    lane1 = (snap_down(core[2] - lane_width, lane_step), margin)
    hub = (lane0[0] + lane_width, lane1[0])
    places = [
        {"role": "lane0", "pattern": "u_lane0", "instance": "u_lane0", "x": lane0[0], "y": lane0[1], "orient": "R0",
         "width": lane_width, "height": lane_height},
        {"role": "lane1", "pattern": "u_lane1", "instance": "u_lane1", "x": lane1[0], "y": lane1[1], "orient": "MY",
         "width": lane_width, "height": lane_height},
    ]
    # utilization as the lane's outline was sized, from the placed areas it was sized for
    total = 2 * lane["lane_area_um2"] + lane["hub_area_um2"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    pins = top_pins(values, netlist, top, core, (0, 0, die_width, die_height), hub)
    bumps = bump_map(values, (0, 0, die_width, die_height), (lane1[0], lane1[1], lane1[0] + lane_width,
                                                              lane1[1] + lane_height), hub)
    figures = {
        "bump_offset_x": round(bumps[0]["x"] - (die_width / 2 - 1.5 * settings.number(values, "BUMP_PITCH")), 3),
        "hub_cells": hub_count,
        "hub_std_area_um2": round(hub_std, 1),
        "hub_area_um2": lane["hub_area_um2"],
        "lane_area_um2": lane["lane_area_um2"],
        "all_area_um2": round(total, 1),
        "die": [0, 0, die_width, die_height],
        "core": list(core),
        "hub": [hub[0], core[1], hub[1], core[3]],
        "hub_utilization_pct": round(100 * lane["hub_area_um2"] / ((hub[1] - hub[0]) * (core[3] - core[1])), 1),
        "utilization_pct": round(100 * total / core_area, 1),
        "utilization_goal_pct": utilization_goal,
        "domain_l1": [lane1[0], lane1[1], lane1[0] + lane_width, lane1[1] + lane_height],
        "bumps": bumps,
    }
    write_outputs(args.outdir, figures, core, (0, 0, die_width, die_height), places, pins, values)


def top_pins(values, netlist, top, core, die, hub):
    bits = netlist.port_bits(top)
    pins = []
    taken = set()
    edges = {
        "top": ("PIN_GROUPS_NORTH", hub[0], hub[1]),
        "bottom": ("PIN_GROUPS_SOUTH", hub[0], hub[1]),
        "left": ("PIN_GROUPS_WEST", core[1], core[3]),
        "right": ("PIN_GROUPS_EAST", core[1], core[3]),
    }
    for edge, (name, start, end) in edges.items():
        ordered, _ = order_pins([b for b in bits if b[1] not in taken], settings.lines(values, name))
        taken.update(ordered)
        layer = values["PIN_LAYER_VERTICAL"] if edge in ("top", "bottom") else values["PIN_LAYER_HORIZONTAL"]
        inset = settings.number(values, "PIN_HUB_INSET") if edge in ("top", "bottom") else 0.0
        if edge in ("left", "right"):
            ordered = list(reversed(ordered))
        for index, (pin, position) in enumerate(spread(ordered, start + inset, end - inset, layer)):
            order = index + 1
            if edge == "top":
                pins.append({"name": pin, "layer": layer, "x": position, "y": die[3], "edge": edge, "order": order})
            elif edge == "bottom":
                pins.append({"name": pin, "layer": layer, "x": position, "y": die[1], "edge": edge, "order": order})
            elif edge == "left":
                pins.append({"name": pin, "layer": layer, "x": die[0], "y": position, "edge": edge, "order": order})
            else:
                pins.append({"name": pin, "layer": layer, "x": die[2], "y": position, "edge": edge, "order": order})
    left = [name for _, name in bits if name not in taken]
    if left:
        raise SystemExit(f"floorplan: ports in no pin group: {' '.join(left[:8])}")
    return pins


def bump_map(values, die, lane1, hub):
    pitch = settings.number(values, "BUMP_PITCH")
    pad = settings.number(values, "BUMP_PAD")
    nets = settings.rows(values, "BUMP_NETS", int(values["BUMP_COLUMNS"]))
    columns = len(nets[0])
    rows = len(nets)
    offset_y = settings.number(values, "BUMP_OFFSET_Y")
    center_x = (die[0] + die[2]) / 2
    center_y = (die[1] + die[3]) / 2 + offset_y
    if values["BUMP_OFFSET_X"] == "auto":
        # least shift east that puts every VDD_L1 pad wholly over lane 1
        lefts = [center_x + (column - (columns - 1) / 2) * pitch - pad / 2
                 for row_nets in nets for column, net in enumerate(row_nets) if net == "VDD_L1"]
        center_x += max(0.0, lane1[0] - min(lefts))
    else:
        center_x += settings.number(values, "BUMP_OFFSET_X")
    bumps = []
    for row, row_nets in enumerate(nets):
        y = center_y + (row - (rows - 1) / 2) * pitch
        for column, net in enumerate(row_nets):
            x = center_x + (column - (columns - 1) / 2) * pitch
            box = [x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2]
            if box[0] < die[0] or box[2] > die[2] or box[1] < die[1] or box[3] > die[3]:
                raise SystemExit(f"floorplan: bump {row},{column} lies off the die")
            over_l1 = box[0] >= lane1[0] and box[2] <= lane1[2]
            if net == "VDD_L1" and not over_l1:
                raise SystemExit(f"floorplan: VDD_L1 bump {row},{column} is not wholly over lane 1")
            if net == "VDD" and box[2] > lane1[0]:
                raise SystemExit(f"floorplan: VDD bump {row},{column} reaches over lane 1")
            bumps.append({"row": row, "column": column, "net": net, "x": round(x, 3), "y": round(y, 3),
                          "box": [round(v, 3) for v in box]})
    return bumps


def write_outputs(outdir, figures, core, die, places, pins, values):
    out = Path(outdir)
    out.mkdir(parents=True, exist_ok=True)
    figures["macros"] = places
    figures["pins"] = len(pins)
    (out / "floorplan.json").write_text(json.dumps(figures, indent=1) + "\n")

    lines = [
        f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}",
        f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}",
        "set macro_places {",
    ]
    for place in places:
        lines.append(f"    {{{place['pattern']} {place['x']:.3f} {place['y']:.3f} {place['orient']}}}")
    lines.append("}")
    if "hub" in figures:
        lines.append(f"set hub_area {{{' '.join(f'{v:.3f}' for v in figures['hub'])}}}")
    if "domain_l1" in figures:
        lines.append(f"set domain_l1 {{{' '.join(f'{v:.3f}' for v in figures['domain_l1'])}}}")
        lines.append("set bumps {")
        for bump in figures["bumps"]:
            lines.append(f"    {{{bump['net']} {bump['x']:.3f} {bump['y']:.3f}}}")
        lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    # The pin stage places the ports from this file, and the hand-off copies it. Order counts along
    # the edge from its south or west end.
    compass = {"top": "north", "bottom": "south", "left": "west", "right": "east"}
    rows = ["name,edge,layer,order,x,y"]
    rows += [f"{pin['name']},{compass[pin['edge']]},{pin['layer']},{pin['order']},{pin['x']:.3f},{pin['y']:.3f}"
             for pin in pins]
    (out / "pins.csv").write_text("\n".join(rows) + "\n")
    summary = {k: v for k, v in figures.items() if k not in ("macros", "bumps")}
    print(json.dumps(summary, indent=1))


def main():
    parser = argparse.ArgumentParser(description="Outline, macro places and bumps of one level, as Tcl, and its pin "
                                     "order, as CSV.")
    sub = parser.add_subparsers(dest="level", required=True)
    lane = sub.add_parser("lane")
    lane.add_argument("settings")
    lane.add_argument("netlist")
    lane.add_argument("outdir")
    top = sub.add_parser("top")
    top.add_argument("settings")
    top.add_argument("netlist")
    top.add_argument("lane_lef")
    top.add_argument("lane_json")
    top.add_argument("outdir")
    args = parser.parse_args()
    if args.level == "lane":
        lane_plan(args)
    else:
        top_plan(args)


if __name__ == "__main__":
    main()
